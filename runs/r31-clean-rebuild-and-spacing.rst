r31: release 1.6 built again from a clean checkout, and the crosstalk trials
=============================================================================

Commit de97a8a (the flow of run r30 with the testbench taken from the lock)
was built from a clean checkout with an empty build folder by ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. The trials of the crosstalk repair that
followed ran on copies of that build folder, stage by stage.

The clean build
---------------

The three final DEFs came out byte for byte those of run r30::

    f28377d75a6713990d8e...  build/finish/8_finish.def
    6ef4b7517ba94f8816c2...  build/eco/finish/8_finish.def
    deec6ae1feeecf77140d...  build/eco_metal/finish/8_finish.def

Each stage was compared with the build folder of run r30 on the way: the
netlist, floorplan, placement, tree and routing, the extraction and bound
parasitics of each crosstalk round and each round's DEF were the same but
for the dates in their headers. The crosstalk rounds therefore repeat
exactly on the same inputs. The two results of run r30 (-0.72 and -0.11 ns)
came from rounds that did not start from the same inputs in that folder.

The sign-off runs passed (28, 30 and 30 checks; the lock check does not
apply outside the project's own folder). The analyses on the same layouts:

.. list-table::
   :header-rows: 1

   * - Analysis
     - Run r30
     - Clean build
   * - Base, crosstalk setup / hold (func, slow)
     - -0.732 / -0.212 ns
     - -0.732 / -0.212 ns
   * - Placement ECO, crosstalk setup
     - -0.117 ns, 7 endpoints
     - -0.755 ns, 85 endpoints
   * - Placement ECO, timing models
     - 12.8 ps optimistic
     - pass
   * - Placement ECO, delivered SDC
     - 1.34 ps
     - pass
   * - Metal-only ECO, masks
     - not completed
     - only Via1 to Metal5 differ

The placement ECO's layout is the same in both, so its three figures of run
r30 were read from views and analyses of an earlier ECO layout that the
folder still held. The figures of the clean build are those of the layout.

The make stopped at the delivered-SDC check's bad input: the raised input
delay read 100.069 ps, where the check's pattern wanted 100.000 ps, because
the check's own session took another reference register than the sign-off's
(``u_corr.g_lane[4].u_lane.accumulator_q[1][21]`` against
``u_profile.result_power[11]``). The pattern now takes 99 to 101 ps, and the
bad-input targets after it passed on the same folder.

Crosstalk repair
----------------

The worst setup paths of the base under the bound are the backoff unit's
read-out from the bridge's address registers and its floor from
``loop_gain``, through nets such as ``net5037`` (buf_4, 122.5 fF of
coupling, +245 fF at the bound) and ``_03970_`` (or2_2, 71.8 fF). Their
drivers are sized and buffered by the rounds already, and several are
single-size gates (nand4_1, nand3b_1). The check after the rounds (on the
routed base, the sign-off's extraction rules, kit Liberty) read -0.811 ns
setup and -0.258 ns hold, and the sign-off-based analysis -0.732 and
-0.212 ns, so the rounds' check is the more pessimistic by 0.05 to 0.08 ns.

Three changes, judged on the rounds' check of the base:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup bound
     - Hold bound
   * - Rounds of run r30
     - -0.811
     - -0.258
   * - Twice the spacing on up to 200 coupled nets a round, chosen before the repair
     - stopped: 198 tracks of global-route overflow
     - 
   * - Up to 100 nets a round, chosen after the repair
     - -0.121
     - -0.257
   * - The same, with hold repaired on the bounds first
     - -0.124
     - +0.115
   * - The same with a fourth round
     - +0.026
     - +0.115

The hold end that stayed short was ``u_profile.g_bank[2].u_bank.u_mem/A_DIN[38]``
(-0.27 ns at the third round's bound). The setup repair removes the wires of
every net that it tries, and the hold repair after it timed that end on
estimates without coupling (+0.05 ns or more), so it padded other pins.
Repaired first, on the bounds, in a trial session, the end took two cells
and 1.45 ns of slack. The spaced nets left up to 90 tracks over the global router's
adjusted capacity, and each detailed route had no rule violation, so the
rounds now stop at 150 tracks.

On the placement ECO, whose rounds size only, spacing made the bound worse:

.. list-table::
   :header-rows: 1

   * - Placement ECO rounds
     - Bound at the last round
   * - sizing, four rounds
     - -0.223
   * - sizing, 100 spaced nets a round
     - stopped: 788 tracks of overflow
   * - sizing, 15 spaced nets a round
     - -0.773 at the third round (75 tracks over)
   * - sizing and pin swaps
     - -0.299

Its rounds therefore space none of their own nets. The derivative's rounds
space none either, since the rule has not been tried on its denser routing.

Metal-only ECO
--------------

On the base with spaced nets the metal-only patch left 49 tracks of
overflow (40 allowed) around the guard bank, and the guard loop's estimate
after connection read -0.797 ns against -0.325 ns on the base of run r30,
with the same spares but another assignment of them. Taking the spacing
rule off the base nets before the patch changed neither figure, so that
trial was dropped. With the limits raised (100 for the patch, 400 for the
rounds, the rule check the gate) and up to 20 spaced nets a round:

.. list-table::
   :header-rows: 1

   * - Round
     - Bound at its start (ns)
     - Overflow (tracks)
   * - 1
     - -4.866
     - 117
   * - 2
     - -2.639
     - 212
   * - 3
     - -2.352
     - 193
   * - 4 (trial)
     - -2.245
     - 181
   * - 5 (trial)
     - -2.226
     - 185

Rounds 1 to 3 are those of the stage as committed (run r32 repeats them).
The check after three rounds read -2.245 ns setup and -0.047 ns hold. The
fifth round found no repair spare within reach, and its input's hold bound
was -0.126 ns, so the stage keeps three rounds. The mask check passed on the
five-round layout (only Via1 to Metal5 differ), and so did the frozen check.

Open
----

- The placement ECO misses the setup bound (-0.223 ns at the rounds' check).
- The metal-only ECO misses the setup bound by more than release 1.5's
  1.83 ns and misses the hold bound.
- The derivative's crosstalk (-2.52 ns setup) and EM (clock root at 1.53) are
  open, as before. Its slew items passed, so that row was taken off.
