r24: hand-off views that a chip team can read as they are
=========================================================

Release 1.4 changes three parts of the views of every revision: the SDC
files, the timing models' reset arcs and leakage, and a scan chain
description. The layouts are those of release 1.3.

Delivered SDC for each mode and corner, timed against the sign-off SDC
----------------------------------------------------------------------
Up to release 1.3 the views carried plain copies of the two sign-off SDC
files. Their first line sources the helper of the sign-off command, and
their port budgets take ``-clock CLOCK -reference_pin PIN`` from
``at_mean_arrival``, so a chip timer without the sign-off command could not
read them. A timer that sources the helper without the sign-off's mark of a
built tree gets no reference register either: the old copy, checked as the
delivered SDC of the base at slow in functional mode (``flow/views_sdc.py
check --delivered``, report ``build/reports/views-sdc/signoff-copy.txt``),
gave ``dfe_don_i[14]`` 4.757 ns of setup slack where the sign-off reads
3.067 ns.

The helper picks the register nearest the mean clock arrival of each clock,
at the corner being timed. In the three revisions the picks differ between
corners and agree between modes, so the views now hold one SDC for each
mode and corner (``flow/views_sdc.py``). Each is the sign-off SDC with the
helper's ``source`` line and the Tcl variables removed, the port
collections written out as port lists, and the budgets given the register
that the helper takes at that corner. The register is learnt in an
OpenROAD session for each mode and corner on the finished layout, extracted
with the sign-off's LEF files and rules and timed with the sign-off's
Liberty. That extraction gave a SPEF identical to the sign-off's below its
header on the base, and the picks are the sign-off's own in all 18
sessions of the three revisions.

The figures are from commit 88f4317, on the layouts and sign-off runs of a
``make signoff`` build of commit d97436b (SIGNOFF PASS for the three
revisions; setup WNS +0.852, +0.820 and +0.640 ns, hold WNS +0.095,
+0.096 and +0.096 ns), with reports in ``build/reports/views-sdc``.

Picking the register
~~~~~~~~~~~~~~~~~~~~

The router's own extraction of the views and the kit's Liberty were tried
first, in OpenSTA sessions run by hand on the base at slow. Each was timed on the
sign-off's netlist, Liberty and parasitics to see how far its pick lay from
the mean arrival there (1.6093 ns on ``clk_core``).

.. list-table::
   :header-rows: 1

   * - Session that picks
     - ``clk_core`` register
     - From the sign-off's mean (ps)
   * - views' SPEF, kit Liberty
     - ``u_backoff.g_table[13].entry[3]``
     - 2.8
   * - views' SPEF, sign-off Liberty
     - ``u_refbuf.g_bank[0].u_bank.rdata[18]``
     - 0.8
   * - sign-off's extraction and Liberty
     - ``u_ssb.u_divider.low_part[15]``
     - 0.05

Results
~~~~~~~

``make views-sdc`` passed on the three revisions. Worst difference of any
port's setup or hold slack, clock period or uncertainty, or the block's
worst slack:

.. list-table::
   :header-rows: 1

   * - Revision
     - func slow / typ / fast (ps)
     - shift slow / typ / fast (ps)
   * - Base
     - 0.000 / 0.024 / 0.010
     - 0.000 / 0.027 / 0.012
   * - Placement ECO
     - 0.042 / 0.038 / 0.000
     - 0.046 / 0.042 / 0.000
   * - Metal-only ECO
     - 0.285 / 0.059 / 0.009
     - 0.287 / 0.062 / 0.012

The differences come from the check's own OpenSTA session, where the helper
has no layout, counts the SRAM clock pins among the registers and takes
another register at some corners::

    slow func      235       2       0.285   setup slack of dfe_atten[0] (3.422706 and 3.422991 ns)
                clk_core reference u_profile.g_bank[1].u_bank.rdata[35]$_DFF_P_/CLK, the sign-off's session
                the same, this session's helper u_ingress.don_q_port[15]$_DFF_P_/CLK

Bad inputs, each refused with its own lines:

- ``make views-sdc-bad``, the base's slow functional SDC with the DFE
  inputs' maximum delay raised from 2.9 to 3.0 ns::

      fault: slow func: 132 figures differ by more than 1 ps, worst 100.000 ps on the setup slack
      of dfe_dec_valid (3.340852 and 3.240852 ns)

- the same SDC with the helper's ``source`` line put back at its top, on
  which every slack agreed::

      fault: slow func: helper.sdc: source is not a plain SDC command (line 1)
      fault: slow func: the delivered SDC loaded the sign-off helper (at_mean_arrival is defined)

- ``make views-paths-bad``, a views folder holding the old copy of the
  functional sign-off SDC::

      fault: mandevilla_lqm_func.sdc names 1 machine path, first /opt/signoff/sdc.tcl at byte 7

The new path check passed on the views of the three revisions, over the
GDS, LEF, netlist, models, SPEF and SDC files.

Not checked
~~~~~~~~~~~

- The delivered SDC has been read by OpenSTA only, and only on the block
  alone, not under a chip's hierarchy.
- The register pick follows the sign-off's extraction and Liberty, which
  are not the views' own. If either changes, the picks must be learnt
  again, and the check shows whether they still agree.

Reset setup arcs and leakage in the timing models
-------------------------------------------------
The constraints bound ``rst_core_n`` and ``rst_cfg_n`` with
``set_max_delay -ignore_clock_latency``, but the model writer takes the
capturing clock's latency off their setup arcs as it does for a register's
data pin. Run r19 listed those arcs, and the integration notes asked the chip
to add the capturing clock's maximum insertion by hand. The writer also gives
the cell no leakage.

We now keep the writer's model in ``reports/written`` and finish it in
``flow/views_model.py``. The step adds to each row of the reset pins' setup
tables the model's own maximum insertion of the capturing clock at that row's
clock transition, adds ``cell_leakage_power`` from a power report of the
writer's session (every instance of the database, the corner's Liberty, the
timer's default activity), and puts a comment at the head of the model.
It reads nothing of the sign-off run, and ``views-correlate`` holds the reset
arcs to the ordinary tolerance, with no listed margin, and compares the
leakage with the flat netlist's within 2%.

The figures are from commit 0dd1402 (the step in 9826543, the check in
8bfea95) on a copy of a build of commit d97436b whose ``make signoff`` had
just passed (sign-off runs ``build/signoff/full``, ``eco`` and
``eco_metal``). ``make views``, ``views-eco`` and ``views-eco-metal``
rebuilt the views, and the writer's models came out byte for byte equal to
the models that build had handed off. "Before" is the check of 8bfea95 on
those handed-off models (``build/reports/views-correlate-before``), "after"
is ``make views-correlate`` (``build/reports/views-correlate``), both with
THREADS=4.

Reset setup arcs
~~~~~~~~~~~~~~~~

Worst arc of each pin and capturing clock over the nine conditions, base
revision. The placement ECO and the metal-only ECO gave the same figures to
within 0.3 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Before: model / flat (ns)
     - After: model / flat (ns)
     - After, pessimism over all conditions (ns)
   * - slow
     - ``rst_core_n`` (clk_core)
     - -1.5172 / 0.3646, 1.882 optimistic
     - 0.7118 / 0.3646
     - 0.347 to 0.376
   * - slow
     - ``rst_cfg_n`` (clk_core)
     - -1.5214 / 0.3939, 1.915 optimistic
     - 0.7076 / 0.3939
     - 0.314 to 0.343
   * - slow
     - ``rst_cfg_n`` (clk_cfg)
     - -0.6394 / 0.4032, 1.043 optimistic
     - 0.4852 / 0.4257
     - 0.059 to 0.080
   * - typ
     - ``rst_core_n`` (clk_core)
     - -1.0291 / 0.2202, 1.249 optimistic
     - 0.4133 / 0.2202
     - 0.193 to 0.216
   * - typ
     - ``rst_cfg_n`` (clk_core)
     - -1.0274 / 0.2390, 1.266 optimistic
     - 0.4151 / 0.2390
     - 0.176 to 0.199
   * - typ
     - ``rst_cfg_n`` (clk_cfg)
     - -0.5037 / 0.2435, 0.747 optimistic
     - 0.3019 / 0.2561
     - 0.046 to 0.060
   * - fast
     - ``rst_core_n`` (clk_core)
     - -0.7221 / 0.1458, 0.868 optimistic
     - 0.2489 / 0.1458
     - 0.103 to 0.123
   * - fast
     - ``rst_cfg_n`` (clk_core)
     - -0.7167 / 0.1586, 0.875 optimistic
     - 0.2543 / 0.1586
     - 0.096 to 0.116
   * - fast
     - ``rst_cfg_n`` (clk_cfg)
     - -0.3913 / 0.1606, 0.552 optimistic
     - 0.2034 / 0.1675
     - 0.036 to 0.047

Before, the worst arcs were at the slow clock transition (2.48 ns), where the
model's insertion is largest. That is why they reach 1.92 ns at slow, where
r19 quoted 1.43 ns at the constraints' own drivers. The flat requirement
ignores the clock, so it is the same at every clock transition. After the
correction the arcs stay pessimistic by the difference between the latest
register of the domain and the synchronizers, 0.04 to 0.38 ns.

Clock insertion
~~~~~~~~~~~~~~~

The step leaves the clock pins alone, and their arcs are the same before and
after. Worst arc of each clock and kind, base revision, model / flat (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core minimum
     - clk_core maximum
     - clk_cfg minimum
     - clk_cfg maximum
   * - slow
     - 1.3783 / 1.3708
     - 1.6477 / 1.6262
     - 0.5365 / 0.5269 (9.6 ps optimistic, tolerance 10.5)
     - 0.4803 / 0.4671
   * - typ
     - 0.8784 / 0.8749
     - 1.0530 / 1.0370
     - 0.3392 / 0.3322
     - 0.3157 / 0.3066
   * - fast
     - 0.5812 / 0.5817
     - 0.7169 / 0.7030
     - 0.2402 / 0.2360
     - 0.2217 / 0.2141

Leakage
~~~~~~~

.. list-table:: Model / flat leakage (uW)
   :header-rows: 1

   * - Corner
     - Base
     - Placement ECO
     - Metal-only ECO
   * - slow
     - 48.314 / 48.313
     - 48.480 / 48.480
     - 48.408 / 48.407
   * - typ
     - 10.475 / 10.475
     - 10.513 / 10.513
     - 10.484 / 10.484
   * - fast
     - 23.246 / 23.246
     - 23.334 / 23.333
     - 23.268 / 23.268

The flat side sums the sign-off's netlist with the sign-off's own Liberty
copy, whose cell leakage figures are nearly those of the kit's revision, so
the two sides agree within 0.01%. The
electromigration check's functional sessions, with the workload's activity,
read 47.98, 10.43 and 23.13 uW on the base (0.3% to 0.7% lower). Fast leaks
more than typical because of its process corner and 1.32 V.

The power per corner and mode in the integration notes, under Power, comes
from the electromigration check of the same ``make signoff`` of d97436b
(``build/em/REVISION/power``, OpenROAD sessions on each sign-off run's
database and parasitics). Its typical functional figures read 37.27, 37.33
and 37.37 mW against the sign-off's 36.84, 36.89 and 36.93 mW (+1.2%).

Results
~~~~~~~

``make views-correlate`` passed on the three revisions: 8,343 arcs a
corner, every one within tolerance or pessimistic, and the leakage within
0.01%. Before, each corner of each revision had 27 reset setup arcs beyond
the tolerance and no leakage::

    fault: slow: 27 setup arcs optimistic beyond the tolerance, worst rst_cfg_n rise setup (clk_core, clock-slow/data-sharp/load-small): model -1.5214 ns, flat 0.3939 ns, 1.9153 ns optimistic, tolerance 0.0100 ns
    fault: slow: the model gives no leakage, flat 48.313 uW

``make views-correlate-bad`` refused all four bad inputs, the two new ones
with::

    fault: slow: 27 setup arcs optimistic beyond the tolerance, worst rst_cfg_n rise setup (clk_core, clock-slow/data-sharp/load-small): model -0.5308 ns, flat 0.3939 ns, 0.9246 ns optimistic, tolerance 0.0100 ns
    fault: slow: leakage of the model 23.246 uW, flat 48.313 uW, -51.89% beyond the tolerance

``make views-model-bad`` refused both of its inputs::

    views_model: rst_cfg_n has no setup arc to correct
    views_model: the correction of rst_core_n (clk_core) changed nothing: the insertion of clk_core is 0

Not checked
~~~~~~~~~~~

- The correction takes the domain's latest register, not the
  synchronizers, so the chip sees up to 0.38 ns less reset margin than the
  block has. A tighter rule would need the synchronizers' own latency, which
  the model does not give.
- The leakage uses the timer's default activity. The state-dependent part
  moves it by under 1% against the workload.
- The models were read by OpenSTA and the router's timer only.
- In the copied build folder, ``make views`` first redid the crosstalk
  repair rounds of all three revisions, because those rounds followed file
  dates and the work tree's scripts were newer than the copied outputs. The
  finished DEF and GDS of every revision came out byte for byte equal to
  the build's. The rounds now follow their scripts by content (63651aa).

Scan chain description
----------------------

Each revision's views gain ``mandevilla_lqm_scan.def``, a DEF 5.8 file
with a SCANCHAINS section that ``flow/scan_def.py`` traces from the views'
netlist, from each ``scan_in`` port through buffers and delay cells to its
``scan_out`` port. Each chain is one ORDERED segment with every flop's
``SCD`` and ``Q`` pins, and carries a partition for its clock (``clk_core``
with MAXBITS 914, ``clk_cfg`` with 121). The trace refuses a branch, an
inverted link, a mixed or falling clock and a scan enable that does not
come from ``scan_en``, and every flop and pin it lists must be in the
finished layout's DEF.

The scan shift simulation now reads the description. It loads 14 patterns
built from each flop's chain and position, so that any two flops differ in
at least one pattern, plus all ones and all zeros, and after each load
compares every described flop's state with its bit and every ``scan_out``
with the bits that leave the chain. Both ECO revisions now simulate the
netlist of their views: for the placement ECO that is the netlist after its
crosstalk rounds (44,105 cells, where 44,099 were simulated before), and for
the metal-only ECO the same file as before under its final name.

The figures are from commit 21b0a5e on a copy of the ``make signoff``
build of d97436b.

.. list-table::
   :header-rows: 1

   * - Revision
     - Chains 0 to 6 (clk_core)
     - Chain 7 (clk_cfg)
     - Flops shifted
   * - Base
     - 913, 913, 913, 914, 913, 913, 913
     - 121
     - 6,513
   * - Placement ECO
     - chain 0 914, with ``u_backoff.step2_en`` 613th
     - 121
     - 6,514
   * - Metal-only ECO
     - chain 0 914, with ``spare_guard_leaf_0_3_sdfrbpq_1`` 565th
     - 121
     - 6,514

Each run ended ``SCAN SHIFT PASS: 8 chains, 6513 flops in the described
order, 14 patterns of 914 shifts`` (6514 on the ECO revisions), and the
four-state runs of the RTL and of each final netlist passed.

Bad inputs, refused on all three revisions:

- a description with flops 400 and 401 of chain 0 swapped::

      scan_probe: chain 0 position 400 is u_backoff.g_table[1].entry[4]$_DFFE_PP0P_, the stitching report has u_backoff.g_table[1].entry[6]$_DFFE_PP0P_
      scan shift: pattern 0: chain 0 position 400 (u_backoff.g_table[1].entry[4]$_DFFE_PP0P_) holds 1, 0 expected
      SCAN SHIFT FAIL: 2 errors, 0 of them unknown

- a netlist with the scan inputs of two flops of chains 2 and 5 crossed:
  ``SCAN SHIFT FAIL: 7956 errors, 0 of them unknown``;
- ``make views-scan-bad``, a layout DEF with one flop renamed and a netlist
  whose scan enable of one flop does not come from ``scan_en``::

      scan_def: .../renamed.def: no component u_refbuf.g_bank\[2\].u_bank.rdata\[15\]$_DFF_P_ of sg13g2_sdfrbpq_2
      scan_def: the scan enable of u_backoff.attack[0]$_DFFE_PP0P_ in chain 0 does not come from scan_en

Not checked: the simulations run without timing, so they check order and
connection, not shift timing; the description has been read by our own
parser only, not by a chip-level test tool; and of the trace's refusals
only the missing component and the foreign scan enable have a bad input.
