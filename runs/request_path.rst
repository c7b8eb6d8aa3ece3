===========================================
Request path: column arbiter and disable
===========================================

Runs ``func_top_03`` (the bench before and after the change), ``assert_probe_01`` and the layout of both revisions
rebuilt on the changed RTL. Two faults of the request path were mended in 8702220, the tests that show them landed
in 83353cf, and a second bound assertion in the column with this record.

Columns that stop taking transfers
==================================

After a cycle that kept a free credit for the turn, a column was open to every stage for one cycle alone. The
stages refused in the kept cycle are masked by ``block`` in exactly that cycle and offer again two cycles after
their refusal, in the next kept cycle. The turn moves only when a stage is taken, so when the turn's stage offered
only to another column, the column alternated between kept and open cycles and took nothing. Two columns whose
turns pointed at stages that waited on each other stopped every port.

``turn_kept`` now stays set from the kept cycle until the column takes a transfer, and the turn is still served
first while it is set. The column asserts the bound that follows: a stage that offers with a credit free and offers
again two cycles later sees a transfer taken in one of those three cycles. It also asserts that a column with a
credit takes a transfer by the third consecutive cycle of offers that it may take.

Disable between the transfers of a WRITE_UNLOCK
================================================

A column stays kept for a WRITE_UNLOCK from its first transfer to its last. Clearing ``ENABLE`` lowered every port's
ready, so a stage between those transfers could not send the rest, and every request of the other stages to that
bank taken before the disable waited with the replays until the cache was enabled again. The port now keeps its
ready, while it has room, for the remaining transfers of an open WRITE_UNLOCK (``write_open``) and lowers it after
the last.

Bench
=====

The bench on 7d5f59d with the new phases (``func_top_03``, ``signoff run --only lock,design,bench -j 4``)::

    FAIL  bench        14 of 16 items passed, 102 s
      fail run/test=contention: BENCH FAIL cycle 956: hits in two banks: no port took a transfer since cycle 756,
           with stages 1111 offering
      fail run/test=registers: BENCH FAIL cycle 2352: receive lost its ready after the disable, between the
           transfers of its WRITE_UNLOCK

On 8702220 with the same bench::

    PASS  bench        16 of 16 items passed, 116 s
    figures: ... bench_contexts_per_kcycle=1054 bench_cycles=4555 bench_hit_latency_cycles=10

``registers`` on 7d5f59d also printed "READ taken before the disable was not answered within 300 cycles of its fill
while disabled". Mutants caught 28 of 30 and 19 of 20, with the three known survivors, and coverage reached 99.68% of
lines and 99.61% of branches.

The column's bound assertion, on the changed RTL with the old ``turn_kept`` rule put back (``assert_probe_01``,
Verilator with ``--assert``, ``+test=hits_in_two_banks``)::

    [625000] %Error: ctx_column.sv:523: Assertion failed in ctx_cache_tb.dut.g_column[1].u_column: 'assert' failed.

The column's first assertion of 8702220, at most two consecutive cycles with a credit free, an offer and no take,
holds on the changed RTL but did not fire on that probe, since in the loop the refused stages offer only every other
cycle. The second assertion above was added beside it. Taking the first one out with its two wires changed the
top's synthesized netlist from 47,273 to 46,862 cells, although neither wire drives a cell, so both stay and the
netlist is the one that the layout below started from (``1_synth.v`` the same, byte for byte, with and without the
second assertion, at 2 and at 8 threads).

The workload rose from 1033 to 1054 contexts per kilocycle with the open column.

What the phase ``hits_in_two_banks`` does not show
==================================================

- It needs twelve requests open a stage and the stream seed 26 to hang the old rule within its 10,000 cycles. With
  eight open, 30 seeds gave no hang in 8,000 cycles, and with twelve, 2 of 30. Another seed or an earlier change of
  the bench's random streams could let the old rule pass the phase. The column's assertion does not depend on the
  seed, but it fires only where the traffic brings the case about.
- At that load a READ_LOCK can wait over a hundred cycles in its port while another stage's later READ_LOCK reaches
  the bank first (a tx READ_LOCK taken at cycle 5558 reached its column at 5677), which the Interface leaves free.
  The phase allows the reference model an order slack of 400 cycles instead of 64.

Constraints
===========

The written reason of the ``rst_n`` exceptions in both modes said that the pin reaches only its synchronizer. It
clears five, the core's and each stage port's own, and in functional mode reaches the four ``*_req_ready`` outputs
through a port's synchronizer and the ready AND, so the 1,000 ps bound also times those outputs and the hold
exception covers them. Only the reasons changed.

Layout
======
