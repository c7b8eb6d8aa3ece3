=============================================
Registered column hints and fill data selects
=============================================

Runs ``func_top_01`` and ``func_top_02``: the top's function checks on commit a6f40a8, which registers each
column's hint to the ports and the fill data register's half select, and again after the bench check that the
runs below led to. The partition's RTL did not change in a6f40a8 (only ``ctx_column.sv`` and ``ctx_miss_queue.sv``
of the top did), so the partition's own checks were not run again.

The change
==========

Each column's hint now leaves a register loaded with the hint of the column's next credit count and keep, and the
fill data register takes its half from four kept copies of ``slot_high``, one for each 32-bit quarter, instead of
from ``send_high``. The rebuilt top missed setup at SS at global route (``top_grt_15``) by 73.1 ps from a column's
credit register across the spine into the command port's bank select, and by 64.4 ps from the slot state through
``send_high`` to the far bits of the fill data register, and both paths now start at a flop.

Three assertions came with it:

- ``ctx_column.sv``: ``avoid == avoid_now``, the hint register against the hint taken from the present state. It
  is disabled only while the core reset input is low, so it also holds during the column's own reset cycle.
- ``ctx_miss_queue.sv``: each ``slot_high_copy[g] == slot_high``, in every cycle.
- ``ctx_miss_queue.sv``: ``(send_high || send_low) |-> (slot_high == send_high)``.

Function checks
===============

On a6f40a8 (``func_top_01``), with 4 threads::

    signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ver_top
    bash scripts/reset_x.sh

The sign-off groups all passed::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 658 s
    figures: bench_workload_start_ns=1652 bench_workload_end_ns=4987 bench_contexts_per_kcycle=1033 bench_cycles=4542 bench_hit_latency_cycles=10

Three mutants survive, the three known from before and argued in the bench's comments:

- ``ctx_writeback.sv:105``, bit 0 of the grant pointer's index stuck at 1.
- ``ctx_miss_queue.sv:144``, the READY compare of a bank's first miss entry with bit 0 stuck at 0.
- ``ctx_writeback.sv:74``, bit 1 of the writeback start-up counter (``settle[1]``) inverted, in the control group.

Thirteen mutants were set aside by rule and redrawn, and one of the control group was proved equivalent. No mutant
in the run's list lies in the changed lines. The four uncovered lines and the two uncovered branches are in
``ctx_ahb_slave.sv`` (lines 138 to 141) and ``ctx_miss_queue.sv:533``, and every new line and branch is covered.

The four-state simulation failed before it started::

    rtl/ctx_column.sv:186:18: error: identifier 'credits_next' used before its declaration
    rtl/ctx_column.sv:275:21: error: identifier 'keep_valid_next' used before its declaration
    rtl/ctx_column.sv:276:21: error: identifier 'keep_stage_next' used before its declaration
    reset_x: FAIL, yosys could not elaborate the RTL

The three next-state signals are declared in the column's HINTS section, below the credit register and the arbiter
register that read them, and SystemVerilog requires a declaration before use. Verilator accepts the order, so the
bench is not affected. The flow's synthesis reads the RTL through slang with ``--compat=vcs``, which also accepts
it: a read of the top's RTL with those options stops only on the clock gate cell, which the flow reads from the
cell library. The top has not been synthesized from this RTL here. Two runs of ``scripts/reset_x.sh`` on file
lists of scratch copies then passed in both release orders with the same counts (1632 and 1646 ``clk`` samples,
116 transfers, 224 response beats, 32 AR, 2 AW):

- the RTL before the change (d9d4559);
- a6f40a8 with the four declarations of the HINTS section (``credits_next``, ``keep_valid_next``,
  ``keep_stage_next``, ``avoid_now``) moved up to the column's other declarations.

The declarations were then moved up in the repository's RTL, the next commit after this record. ``reset_x.sh``
on it passed in both release orders with the same counts, and the top's synthesis from it gave a netlist identical
byte for byte to that of a6f40a8 (one synthesis of each, compared with ``cmp``), so the layout runs from that
netlist stand for both.

Assertion probes
================

Each probe is an edit of a scratch copy of the RTL, outside the repository. The bench was built from it with
Verilator and the bench group's options, with a latch model of the clock gate cell, and all twelve runs were
made. Every run starts with the same reset sequence and first miss, so in each probe all twelve runs stopped on the
same assertion at the same time. Verilator prints the time in whole nanoseconds (``[156000]``), and the core clock
rises at 0.556 ns plus whole periods of 1.111 ns, which gives the edges below. The values are from a second build
of each probe whose assertion prints them.

.. list-table::
   :header-rows: 1

   * - Probe
     - Edit
     - Assertion that fired (every run)
     - Edge
     - Values at the edge
   * - a
     - hint register loaded from ``credits``, ``keep_valid`` and ``keep_stage``
     - ``ctx_column.sv:514``, ``avoid == avoid_now``, ``g_column[0]``
     - 156.096 ns
     - first credit back after reset: ``credits`` 1, ``avoid`` 1111, ``avoid_now`` 0000
   * - b
     - hint register reset to 4'b0000
     - ``ctx_column.sv:514``, ``avoid == avoid_now``, ``g_column[0]``
     - 81.659 ns
     - first edge with ``rst_n`` high and the column still in its own reset: ``avoid`` 0000, ``avoid_now`` 1111
   * - c
     - copy 0 of ``slot_high`` not cleared on ``send_high``
     - ``ctx_miss_queue.sv:472``, ``slot_high_copy[g] == slot_high``, ``g_fill_select[0]``
     - 427.180 ns
     - slot empty after the first high half: copy 1, ``slot_high`` 0
   * - d
     - ``send_high = slot_full & (slot_high | slot_new)``
     - ``ctx_miss_queue.sv:475``, ``slot_high == send_high`` while a half leaves
     - 423.847 ns
     - first cycle of the first beat: ``send_high`` 1, ``slot_high`` 0

Probe d was added because the third assertion follows from the definitions of ``send_high`` and ``send_low`` and
cannot fail unless one of them changes. A first try of it, a low half that ignores ``slot_full`` and ``slot_high``,
hung every run on an unanswered READ and never fired the assertion.

Probes a to c were also built without assertions, as a mutant runs, and all twelve runs of each passed:

- Probe b changes nothing at the ports. The reset value is seen only while the column is in reset and in the cycle
  after, when no port sends, because a port's ready stays low until software enables the cache.
- Probe c changes nothing at the ports. The copy differs from ``slot_high`` only while the slot is empty, and the
  next R beat clears it before the low half loads.
- Probe a held the workload run at 966 contexts a kilocycle, below the one context per cycle of the Interface
  specification (Latency and throughput). Only the sign-off's goals check holds that figure, and it is not among the
  function checks, so a mutant that makes the hint late would have survived the mutant check.

Bench check
===========

The workload run now fails when its figure is below 1000 contexts a kilocycle (bd2a5d9). The case
``tests/cases/bench_late_hint.sh`` applies probe a's edit to a copy of the RTL, builds the bench without
assertions, and passes only if the workload run fails on the figure. It runs in CI after the function checks::

    FIGURE contexts_per_kcycle 966
    BENCH FAIL cycle 4487: 966 contexts a kilocycle, below one context per cycle
    BENCH FAIL (1 errors)
    bench_late_hint: the late hint fails the workload run as it should

The same sign-off groups on bd2a5d9 (``func_top_02``, ``--out build/signoff/ver_top_tb``) passed with the same
figures and the same mutant verdicts, one for one.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the change
     - a6f40a8 (``func_top_01``)
     - bd2a5d9 (``func_top_02``)
   * - Bench runs
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Workload (contexts a kilocycle)
     - 1033
     - 1033
     - 1033
   * - Idle hit latency (edges)
     - 10
     - 10
     - 10
   * - Mutants, all
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants, control
     - not run again
     - 19 of 20 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)
   * - Lines
     - 99.67% (``cov_01``)
     - 99.676% (1230 of 1234)
     - 99.676% (1230 of 1234)
   * - Branches
     - 99.60% (``cov_01``)
     - 99.605% (504 of 506)
     - 99.605% (504 of 506)
   * - Four-state reset (``reset_x.sh``)
     - PASS (scratch copy of d9d4559)
     - FAIL, yosys stops on use before declaration
     - FAIL, RTL unchanged (PASS with the declarations moved, in the commit after this record)

The figures of the RTL before the change are those recorded for the round's RTL and in the README, except the
four-state run, which was made here. The bench, mutant and coverage groups were not run again on it.

Not run
=======

- Gate-level simulation, equivalence, and the structure, RTL and crossing checks, which read the synthesized
  netlist or read the RTL with their own tools. They run in the whole sign-off, which was not run, and the top was
  not synthesized from this RTL.
- Timing of the new registers, since no flow stage ran on this RTL.
- The goals check, and the B0 configuration's function checks.
- The partition's function checks, since its RTL is unchanged.
