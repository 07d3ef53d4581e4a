r24: reset setup arcs and leakage in the timing models
======================================================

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
----------------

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
---------------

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
-------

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
-------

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
-----------

- The correction takes the domain's latest register, not the
  synchronizers, so the chip sees up to 0.38 ns less reset margin than the
  block has. A tighter rule would need the synchronizers' own latency, which
  the model does not give.
- The leakage uses the timer's default activity. The state-dependent part
  moves it by under 1% against the workload.
- The models were read by OpenSTA and the router's timer only.
- In the copied build folder, ``make views`` first redid the crosstalk
  repair rounds of all three revisions, because those rounds follow file
  dates and the work tree's scripts were newer than the copied outputs. The
  finished DEF and GDS of every revision came out byte for byte equal to
  the build's.
