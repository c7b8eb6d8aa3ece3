==============
Top clock tree
==============

Runs ``top_cts_10`` to ``top_cts_12``, the top's tree stage (``flow/scripts/cts_top.tcl``) on the top's placed
database, judged by flat timing of both levels on the stage's own netlist and placement estimates, before any
routing. The figures they are held against come from the routed and repaired top, ``top_eco_02``.

The tree below three root buffers had been the tree builder's, and flat timing of ``top_eco_02`` showed what it
left: the partitions' earliest register at 403.3 ps and the top's latest column register at 596.6 ps, so 193.3 ps
of skew and 596.6 ps of insertion at SS. About 80 ps of long-wire buffers sat on the clock pin's net, leaves were
50 to 90 um wide (102.5 ps of clock slew at TT before the ECO split 16 of them), and about 700 delay buffers
balanced branches by their mean arrival, so the spread inside each branch stayed.

The tree
========

The script now places every clock cell itself, from queries on the placed design: the partition clock pins
(block masters on ``clk``), the clock gates (anything with a ``GCLK`` pin) and the registers that no gate serves.
Only ``fclk``, which serves the AHB slave alone, is still left to the tree builder.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Cell (SLVT)
     - Where
   * - Trunk
     - 2 x ``BUFx16f``
     - one at the spine's south edge above the centre channel, one on the spine's middle line; the pin's net
       climbs the channel, which holds no cells
   * - H-trees
     - ``BUFx16f``
     - two trees from the middle line, one for the partition pins and one for the top, each with nodes midway
       between the partition pin columns (222.3 and 581.1 um) and at the columns, and a repeater halfway along
       the 179 um runs. The partition tree's column nodes drive the north and south pins.
   * - Stretches
     - ``BUFx16f``
     - two per column on the middle line, a quarter pitch either side of it
   * - Taps
     - ``BUFx16f``
     - at most eight branches within 60 um, at their centroid
   * - Branches
     - ``BUFx12f``, or the gate as ``ICGx8DC``
     - at most eight leaves within 50 um; a gate whose leaves fall into several such groups is cloned next to
       each group, with the original's enable and test enable
   * - Leaves
     - ``BUFx12f``
     - at most 28 clock pins within 20 um

Groups come from halving along the longer side at the median, so leaves and branches carry similar loads.
Every register therefore sits two cells below its tap, gated or not, and a gate's clock pin is only a branch
and a leaf ahead of its registers. The two matched cells (``ICGx8DC`` and ``BUFx12f`` both give about 25 ps into
23 fF at SS) keep gated and free branches level without delay cells.

What symmetry does not balance is the spread of load and wire below the stretches. Each tap, then each branch,
whose latest register is early against the latest of all gets delay buffers (``BUFx4f``) at its input, in up to
three rounds; the latest register sets the target, not a mean. Last, the top's latest register is matched to the
partitions' latest, taken as the pin's arrival plus the clock tree path in the partition's slow view.

top_cts_10
==========

Before balancing, the top's registers spread from 381 to 461 ps. Of the 45 taps the latest fed the slot gate's
clone for three miss-queue slot registers at the die's south-east corner (794, 7 um), 232 um of wire from its
stretch; the earliest were two light taps of stretch 6. The stage's lines::

    [INFO FLW-0061] 1350 free clock pins, 128 clock gates and 76 clones, 224 branches, 1024 leaves
    [INFO FLW-0070] 45 taps on 6 of 8 stretches
    [INFO FLW-0071] taps, round 1: latest registers from 381.3 to 460.8 ps, step 13.0 ps, 74 delay buffers
    [INFO FLW-0071] branches, round 3: latest registers from 473.9 to 508.7 ps, step 13.7 ps, 143 delay buffers
    [INFO FLW-0064] 2 delay buffers at clk_bank: partition pins 325.9 to 327.2 ps, top registers 490.6 to 512.9 ps
    [INFO FLW-0066] 750 delay buffers in all

The balancing overshot: a chain of delay buffers gave less per buffer than the first step assumed, so each round
raised the latest register and the next round chased it (461 to 509 ps over six rounds).

Flat timing (``scripts/flat_timing.sh``) ran on the stage's netlist and the placement estimate written by
``estimate_parasitics -placement -spef_file`` in a session of the database itself, clock wires on M5 as in
``setup.tcl``. A first trial could not be read: its new nets had their drivers' names, and the SPEF reader took
``NAME:1`` for a pin of instance ``NAME`` (17,780 drivers unannotated). Clock nets are now named ``<cell>_net``.

Skew fell from 193.3 ps to 103.2 ps and insertion from 596.6 ps to 542.9 ps. The partitions now set the latest
arrival (an SRAM's write clock in ``u_bank2``, 216 ps after its pin, against 197 ps in the view), and the top the
earliest (a receive port register, 425.8 ps early), so the top was about 20 ps too early against them.

Setup failed on the slot gate clone at the corner. Its enable now crosses the die instead of its clock::

    Startpoint: axi_rvalid (input port clocked by clk)
    Endpoint: u_miss_queue.u_slot_gate.u_icg_10
                            -246.8   slack (VIOLATED)

top_cts_11
==========

Gated groups under 16 registers kept the nearest larger group's gate instead of a clone (64 clones). The corner's
leaf then hung on a branch about 200 um away by unbuffered wire, the latest register moved to 559.5 ps, and every
tap was padded towards it (275 delay buffers in the first round). The run was stopped in its branch balancing and
the change dropped.

top_cts_12
==========

Two changes on ``top_cts_10``: the view's clock tree path is raised by the 19 ps that flat timing showed, and the
top's latest register is matched to the partitions' latest rather than split against both ends, because the
top's earliest register sets the earliest arrival of both levels. No delay buffer then goes to the partition
tree::

    [INFO FLW-0064] 0 delay buffers at clk_bank: partition pins 295.0 to 296.3 ps, top registers 491.4 to 513.6 ps

The stage then repaired setup and hold as before (4,551 hold buffers; setup -231.3 ps at SS, hold +8.0 ps at SS
and +1.1 ps at FF in its own report). Flat timing on its netlist and estimate (``build/flat_cts``)::

    flat_timing func SS: insertion 515.4 ps at u_port_ack.g_entry[0].stored[128]$_DFF_P_/CLK, limit 595 ps
    flat_timing func SS: earliest 418.2 ps at u_bank4/u_response.g_column[0].g_context[0].u_beat.q[47]$_DFF_P_/CLK
    flat_timing func SS: skew 83.1 ps (trunk to clk_trunk_1/Y shared, 14.1 ps taken back), limit 100 ps

The top's latest register now sets the insertion, and a partition register the earliest arrival, so both ends
are within a few picoseconds of the partitions' own window. The worst setup path is still the slot gate's corner
clone (-223.1 ps). The scan input that crosses the die in functional mode into ``u_bank7`` moved from -101.6 ps to
-198.7 ps across the boundary, since the partitions are now clocked about 30 ps earlier against the top's mean.

Figures
=======

``top_eco_02`` is the routed and repaired top with extracted wires; the tree runs are judged on the tree stage's
own database with placement estimates, so the comparison is of the tree alone. Skew and insertion are flat timing
at SS. Port register spread is the largest distance of any top register's mid arrival (halfway between early
and late) from the mean of all top registers, at SS in flat timing, which bounds sign-off's port register skew
from above. Clock slew is the worst register or partition clock pin at TT in a session with TT alone loaded.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - top_eco_02 (routed)
     - top_cts_10 (estimate)
     - top_cts_12 (estimate)
   * - Flat skew at SS
     - 193.3 ps
     - 103.2 ps
     - 83.1 ps
   * - Insertion at SS
     - 596.6 ps
     - 542.9 ps
     - 515.4 ps
   * - Top register spread around the mean at SS
     - 69.1 ps (port registers, sign-off)
     - 11.9 ps
     - 11.9 ps
   * - Clock pin slew at TT
     - passes after the ECO split 16 leaves (102.5 ps before)
     - 48.1 ps, none over 60 ps
     - 48.1 ps, none over 60 ps
   * - Flat skew at FF
     - 133.5 ps
     - 81.4 ps
     - 68.5 ps
   * - Setup WNS, flat at SS
     - -45.1 ps
     - -246.8 ps
     - -223.1 ps
   * - Hold WNS, flat at SS and FF
     - -5.8 ps, -12.6 ps
     - +12.5 ps, +3.6 ps
     - +4.6 ps, +3.1 ps
   * - Clock gates and clones, delay buffers
     - 129, about 700
     - 204, 750
     - 204, 748
   * - Leaves, branches, taps
     - tree builder's
     - 1,024, 224, 45
     - 1,024, 224, 45
   * - Standard cells at the tree stage
     - not compared
     - 59,207
     - 59,205

Open
====

- The slot gate's clone at the die's corner serves three registers, and its enable misses setup by 223.1 ps.
  Keeping those registers on a larger group's gate (``top_cts_11``) moved the distance onto the clock instead.
  A short repeated line from an early point of the top's tree to that corner, or the registers placed nearer the
  miss queue, is the next thing to try.
- 748 delay buffers remain. Before balancing the top's registers spread over 80 ps, from the corner tap, the
  light taps and the wire from stretch to tap, and the balancing overshoots because a chain's later buffers give
  more than its first. Taps sized by their load and per-tap gains would leave fewer.
- The 19 ps raise of the view's clock tree path rests on one flat run, and the partition's view and the flat
  figure should be reconciled in the view itself.
- The register spread figure is a bound over all top registers, not sign-off's port register check, which was
  not run. Sign-off's equivalence check was not run on the cloned gates.
- The script sets M5 to M7 for clock routing, but the global route stage still gives clock nets M4 to M7, and no
  non-default rule is applied. Nothing here was routed.
- In ``top_cts_10`` the stage also wrote its netlist and estimate at its end and then stopped on
  ``invalid command name "pins"`` after writing them; those writes were taken out of the stage, and the cause
  was not found. The estimates above were written in a separate session of each stage's database.
- ``fclk`` is still built by the tree builder and was not judged.
