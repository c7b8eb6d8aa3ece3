# ctx_cache

`ctx_cache` is the connection context cache of a 400G TCP offload NIC. It holds 512-bit TCP contexts for up to a
million connections and serves four pipeline stages (receive, ACK/timer, transmit, host command), each with a
valid/ready request port and a 128-bit response port. Eight identical hardened partitions, `ctx_bank`, each hold a
64-set, 4-way tag array, 256 context lines in four SRAMs and a 32-entry lock table that grants a connection to one
stage at a time. The top holds the request and response crossbars along a central spine, a 16-entry miss queue that
merges repeat misses, a two-entry writeback buffer, a 256-bit AXI4 master and AHB-Lite registers on the fabric clock.
It is built on ASAP7 for 900 MHz, and 935 MHz in the B0 revision by timing ECO.

![ctx_bank routed: four data SRAMs along the far edge, the tag SRAM by the spine edge, signal routing on M4 to M6](doc/images/ctx_bank_routed.png)

![ctx_cache routed after its ECO (top_eco_02): eight partitions in two rows about the spine, the spine routed on M4 and M6, the south-edge port nets crossing the south row on M7](doc/images/ctx_cache_routed.png)

**Status: not signed off.** An RTL round after the freeze of commit 924ba9c, with its reasons in the
specification, registers the AXI channels and the stage inputs, drives every clock gate enable from a flop, gates
each stage ready with its port's own reset synchroniser, copies the column data selects and adds a twelfth top scan
chain. The netlist freeze is not declared yet. The partition `ctx_bank`, whose netlist the round leaves as it was,
is signed off (`signoff_bank_05` on `bank_final_05`: SIGNOFF PASS, setup +10.0 ps at SS, hold +6.4 ps at FF). The
top `ctx_cache` has been rebuilt on the round's RTL with a designed clock tree, a new power grid, repair limits with
margin and scan chains ordered by clock leaf, and has reached global route (`runs/top_rebuild.rst`); it is not
routed in detail. Its last routed database and whole sign-off run (`top_eco_02`, `signoff_top_03`: SIGNOFF OPEN
with ir, slack, clocks and electrical open) are of the RTL before the round, and the figures below from them say
so. The B0 rounds (935 MHz) have run on stand-ins for the frozen databases: the partition's signs off, the top's is
repaired but not routed. Every miss is listed in `signoff/pending` and below.

## Targets and measured results

Slack is at SS with 5% OCV and 35 ps setup uncertainty. Figures that rest on the SRAMs' typical-only timing view
are estimates. Run names refer to `runs/index.rst`; "sign-off" is the partition's whole `signoff` run
(`signoff_bank_04`, SIGNOFF PASS).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at netlist freeze | 900 MHz (1.111 ns) | partition: setup +10.0 ps at SS, hold +6.4 ps at FF and +12.4 ps at TT (sign-off); top after its ECO: setup -59.8 ps at SS (the AXI read valid into a clock gate enable; -27.0 ps next in the flow's report, a port request select), hold -12.6 ps at FF (sign-off); flat -45.1 ps and -12.6 ps | bank_final_05, signoff_top_03, top_eco_02 |
| Core clock, B0 revision | 935 MHz by ECO | partition after its round: setup +9.4 ps at SS, hold +6.4 ps at FF (sign-off), 44 of 27,894 cells resized, SIGNOFF PASS on the stand-in for the frozen database; top: repair alone, not routed, -94.4 ps at SS in the repair's estimate (AXI read valid into a clock gate enable) | bank_b0_eco_02, signoff_bank_b0_02, top_b0_repair_01 |
| Fabric clock | 400 MHz, asynchronous | no fclk path failing on the routed top | top_eco_02 |
| Stage port budgets | 430 ps in and out | -5.6 ps from the core reset synchroniser to `ack_req_ready` (1 output); port register skew 69.1 ps against 55.6 ps at 18 of 5,898 port registers | top_eco_02 (sign-off groups run alone) |
| AXI4 port budgets | 580 ps in and out | -59.8 ps from `axi_rvalid` into the clone of the miss queue's slot gate (sign-off); the `axi_wready` path into the writeback data gate is not among the worst paths after the ECO | top_eco_02 |
| AHB-Lite port budgets | 1.1 ns of fclk | met on the routed top | top_eco_02 |
| Insertion delay | at most 595 ps | 596.6 ps flat at SS from `clk` (416.4 ps at FF); 580.5 ps before the top's ECO; partition 226.1 ps (share 240) | flat timing on top_eco_02, bank_final_05 |
| Skew | at most 100 ps | 193.3 ps flat at SS over the registers and macro pins of both levels (133.5 ps at FF); partition spread 33.9 ps (share 30) | flat timing on top_eco_02, bank_final_05 |
| SLVT share | at most 35% of cells | partition 13.1%, top 9.0% | bank_final_05, top_eco_02 |
| Outline | partition at most 17,900 um2, top at most 259,000 um2 | partition 167.508 x 106.380 um (17,820 um2), top 803.52 x 321.57 um (258,390 um2), each within its locked goal in sign-off's placement and goals groups | bank_final_05, top_eco_02 (sign-off groups run alone) |
| Partition starting utilization | 53% | 53.00% | bank_place_03 (`make figure-utilization`) |
| Channels between partitions | at most 12 um | 11.99 um | top_place_03 |
| Routing layers | partition to M6, top to M7 | partition routed on M2 to M6, no violation; top routed on M2 to M7, no router violation (M8 given to the global router but blocked); sign-off's routing and DRC pass on the repaired top (one M4 marker before its ECO) | bank_final_05, signoff_top_03, signoff_top_02 |
| Static IR drop | 1.0% partition, 2.0% top | partition passes sign-off's ir check; top fed at its bumps 2.50% on VDD and 3.32% on VSS on the routed top; 1.45% and 1.46% with the new grid on a scratch copy of that layout, not yet placed and routed | sign-off, signoff_top_03, top_grid_01 |
| Idle hit latency | at most 10 edges | 10 edges from the farthest bank, with the stage input register of the RTL round (9 before it) | bench `+test=latency` |
| Throughput | 1000 contexts per 1000 cycles | 1033 (1039 before the RTL round) | bench `+test=workload` |
| Coverage | 90% of lines and branches | 99.67% and 99.60% on the round's RTL (99.4% and 98.9% before it) | sign-off's coverage group, cov_01 |
| Partition size | about 22,000 cells | 22,136 synthesized, 27,894 routed with the ECO's 2,262 hold buffers | sign-off, bank_final_05 |
| Top size | about 16,000 cells | on the round's RTL 47,242 synthesized, 55,612 placed and 58,861 at global route with the tree and hold buffers; before it 45,124 synthesized and 65,793 routed after the ECO | top_synth_05, top_place_07, top_grt_11, top_synth_04, top_eco_02 |
| SRAM macros | 40 | 40 (32 of 256x128, 8 of 64x64) | bank_final_05 |

## Known weaknesses

Not yet settled:

- The top's ECO stage (`top_eco_02`) leaves setup at -61.2 ps at SS on the AXI read valid into the clone of the
  miss queue's slot gate, -27.0 ps on a port request select into column 7 (+10.3 ps in the repair's estimate), and
  hold at -12.6 ps at FF on 34 scan paths. Like the partition's, it routes the whole top again (2 h 53 min on
  eight threads).
- The ECO's clock leaf split gives both halves of a slow leaf one stage more. Clock slew at TT now passes, but 18
  of the acknowledge port's registers are 69.1 ps after the ports' mean arrival against the 55.6 ps port skew
  limit, and the flat insertion delay rose from 580.5 ps to 596.6 ps against 595 ps.
- 248 pins are over the slew limit at SS after the ECO, on high-fanout selects in the columns (a `BUFx10` driving
  86 inputs, 407.7 ps at the far loads) that `repair_design` leaves as they are. The tie cells are now split by load.
- The partition's assertions were live before its reset arrived at the top, where the reset reaches it through
  registers that start from any value, and the tag compare's one-hot check read the SRAM's output before any read:
  the top's gate-level runs failed all 24 tests (`signoff_top_02`). Both checks are now armed after reset, and the
  runs pass on the same netlists.
- The routed top's static IR drop, fed at its bumps, is 2.50% on VDD and 3.32% on VSS against 2% (`signoff_top_03`).
  The drop analysis draws each partition's 33.9 mW where its M6 supply pins cross its centre line, and the grid had
  no M7 strap there. The spine's lowest ground rail was not strapped over the partitions. The grid stage now uses
  a 1 um grid halo, puts an M7 pair astride each partition's centre line and runs M8 at 5.4 um. On a scratch copy
  of the routed top with that grid, sign-off's ir check reads 1.45% on VDD and 1.46% on VSS (`top_grid_01`, with
  the partition's power given by hand). The top must be placed and routed again with the new grid.
- The flat skew over both levels is 193.3 ps at SS against 100 ps: the partitions' earliest registers (403.3 ps)
  against the top's latest column registers (596.6 ps).
- With M7 as its top layer, the global router blocks M7 over the partitions as well as M6, so the south-edge port
  nets went round by the die's edge and the centre channel (about 270 um instead of 110 um) in every run up to
  `top_grt_08`. The top's global route now gives the router M8 and blocks it over the whole die, and detailed
  routing stays on M2 to M7.
- Repair buffers on the nets between the south-edge ports and their buffers were legalised far from the wire they
  were meant for; those 852 nets are held from repair at global route, and their drivers only sized.
- The AXI read valid and write ready reach clock gate enables (the miss queue's slot gate, the writeback buffer's
  data gate) through logic from their input ports: -64.1 ps after the top's clock tree, -48.5 ps on `axi_wready`
  at global route, and -59.8 ps on `axi_rvalid` into the slot gate's clone after the top's ECO, since a gate's clock
  pin stands ahead of the registers' mean arrival that the port budget counts from. A registered enable is the fix,
  an RTL change after the freeze with these reports as its reason, not made yet.
- The partition's clock spread is 33.9 ps against its 30 ps share. Gated branches are balanced by their mean
  arrival, and the response data register spreads around it.
- The ECO stage routes the whole partition again along the old guides of the unchanged nets. Routing only the
  repaired nets over the others' wires gave hundreds of thousands of router violations, and routing from fresh
  guides of every net lost 19 ps of setup against the repair's estimate (`bank_final_04`). Its 10 ps hold margin
  costs 2,262 buffers.
- The tree builder's long-wire repair puts buffers on the top's clock pin net (about 80 ps shared by every
  branch) and clones root buffers and, once, a clock gate. The clone of a gate is balanced as a branch of its own.
- Three of the top's mutants survive, and none changes an outcome that the Interface specification fixes (argued in
  the bench's comments). The miss queue's READY compare with bit 0 stuck changes nothing, since an entry in ISSUE
  also marks its bank's path busy. Bit 0 of the writeback grant pointer's index stuck at 1 acts only after the
  pointer has gone round past a bank that still holds its credit, which needs five write responses within the 68
  cycles that an unused credit lives, as seen in the bench runs (not proven). Both cases are asserted in the RTL.
  Bit 1 of the writeback start-up counter inverted delays each grant after the first by up to two cycles, which no
  test observes.
- Three of the partition's own mutants survive, and none can be reached from the top's ports: the reset value of
  `rsp_dest`, which the column reads only with `rsp_valid`, and in the control group the direct path of beat 3 and
  the reset of beat 3's stored flag in buffer half 1. Two column credits that come back four cycles after use let
  a bank send at most two beats in any four cycles, and beat 3 could go direct only with all four beats sent in the
  four cycles after the read, so it always waits in the buffer. The flag with the inverted reset keeps its
  power-up value, 1 in the mutant runs, which changes nothing. Only a send in the bank's first reset cycle could
  clear it, and by then the column, reset a cycle earlier, has stopped returning credits.
- The B0 rounds ran on stand-ins for the netlist-frozen databases. The partition's round signs off; the top's was
  repaired but not routed, and leaves -94.4 ps at SS on the AXI read valid into the slot gate's clone, -37.9 ps
  into the slot gate, -29.5 ps on `ack_req_ready` and -28.4 ps into the writeback data gate in the repair's
  estimate, for the RTL round that registers those ports. Its setup repair inserted no buffer (`RSZ-0075`).
  The rounds hold the clock nets' wires as FIXED through detailed routing, since the router otherwise rewired 54
  of the partition's 602 clock nets (`bank_b0_eco_01`).
- The stage request ports' handles cross 200 to 240 ps of buffered wire from the east and west edges before their
  compare logic, and those paths set the top's setup at placement and global route.
- An AHB transfer in the two fabric clock cycles after `frst_n` rises completes with OKAY and no effect, while the
  slave is still in its synchronised reset.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off (only SIGNOFF PASS
is signed off), and OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in slang reader), Verilator, Icarus Verilog, KLayout's
Python module, and the ASAP7 platform as installed under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants,coverage`, the four-state reset
simulation and its bad input, the bump feed point check on a moved bump, synthesizes and places `ctx_bank` through
global placement, holds that placement to the floorplan and scan targets and the starting utilization, and runs
`signoff run --early` on both levels. Other targets:

| Target | What it does |
|---|---|
| `make model` | the two Murphi models of the lock and miss protocol (outside CI) |
| `make bench` | the bench on the RTL through the sign-off command |
| `make bank-final`, `make top-final` | every stage of a level to the routed database and GDS, each saved as `build/<level>/<n>_<stage>.odb` |
| `make power-sources` | the top's bump feed points, from its power grid stage, copied into the sign-off configuration; `make signoff-top` checks that the copy is current |
| `make signoff` | both levels to GDS, `signoff run` on each, the scan flush, the reset simulation, flat timing and the figure scripts |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make scan-flush-bank`, `make scan-flush-top` | a pattern through every scan chain of the routed netlists |
| `make flat-timing` | both levels' final netlists and parasitics timed flat, with insertion and skew |
| `make figures` | SLVT share, starting utilization, channel widths and the partition's clock spread, with their bad inputs |

`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench and its reference model |
| `models/` | simulation models of the two SRAM macros |
| `model/` | Murphi models of the protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `scripts/` | CI, the floorplan check, scan flush, reset simulation, flat timing and figure scripts |
| `tests/cases/` | bad inputs for the project's own checks |
