# SYNTHESIS
# tools/synth.tcl takes TOP, LANES, RTL_FILES, SDC, NETLIST, STAGE_DIR, REPORT_DIR and THREADS
# from the environment.
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# A layout script runs to its end and exits. An error in it ends the run with status 1.
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
NETLIST_FROM_DB = $(LAYOUT) tools/write_netlist.tcl

# EQUIVALENCE
# Arguments: rtl NETLIST STAGE_DIR WORK_DIR, or netlist GOLDEN_NETLIST NETLIST WORK_DIR.
EQUIVALENCE = tools/eqcheck.sh

TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version

# Settings of the router's own, sourced by the clock tree and routing stages.
export LAYOUT_SETTINGS := tools/layout_settings.tcl
