r24: delivered SDC for each mode and corner, timed against the sign-off SDC
==========================================================================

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
--------------------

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
-------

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
-----------

- The delivered SDC has been read by OpenSTA only, and only on the block
  alone, not under a chip's hierarchy.
- The register pick follows the sign-off's extraction and Liberty, which
  are not the views' own. If either changes, the picks must be learnt
  again, and the check shows whether they still agree.
