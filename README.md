# ctx_cache

`ctx_cache` is the connection context cache of a 400G TCP offload NIC. It holds 512-bit TCP contexts for up to a
million connections and serves four pipeline stages (receive, ACK/timer, transmit, host command), each with a
valid/ready request port and a 128-bit response port. Eight identical hardened partitions, `ctx_bank`, each hold a
64-set, 4-way tag array, 256 context lines in four SRAMs and a 32-entry lock table that grants a connection to one
stage at a time. The top holds the request and response crossbars along a central spine, a 16-entry miss queue that
merges repeat misses, a two-entry writeback buffer, a 256-bit AXI4 master and AHB-Lite registers on the fabric clock.
It is built on ASAP7 for 900 MHz, and 935 MHz in the B0 revision by timing ECO.

![ctx_bank routed: four data SRAMs along the far edge, the tag SRAM by the spine edge, signal routing on M4 to M6](doc/images/ctx_bank_routed.png)

![ctx_cache routed after its third ECO (top_fix_02): eight partitions in two rows about the spine, the spine routed on M4 and M6, the south-edge port nets crossing the south row straight on M7 (drawn by scripts/layout_picture.py --wires)](doc/images/ctx_cache_routed.png)

**Status: the partition and the top at 900 MHz are signed off; the B0 top round is not.** Two RTL rounds after
the freeze of commit 924ba9c, each with its reasons in the specification, register the AXI channels and the stage
inputs, drive every clock gate enable from a flop, gate each stage ready with its port's own reset synchroniser, copy
the column data selects, add a twelfth top scan chain, and then register each column's hint to the ports and copy
the fill data select. The partition `ctx_bank` is signed off: `signoff_bank_08` on `bank_final_08` gives SIGNOFF
PASS (setup +10.0 ps at SS, hold +5.4 ps at FF, spread 21.5 ps). The top `ctx_cache` is signed off too:
`signoff_top_06` on `top_fix_02` gives SIGNOFF PASS (setup +6.6 ps at SS, hold +8.1 ps at FF, `signoff/pending`
empty, figures recorded in `runs/signoff.csv`). It has been rebuilt on the second round with a designed clock tree, a new
power grid, repair limits with margin, scan chains ordered by clock leaf, and scan ports beside their partitions'
columns. It is routed with no router violation (`top_route_03`), then repaired three times on its routed wires:
`top_eco_05` changes 1,121 cells and routes the whole top again on guides, with straight M7 guides for the
south-edge port nets; `top_fix_01` adds a clock step on SS early arrivals and routes its 467 changed nets alone;
`top_fix_02` repairs hold at FF with an 8 ps margin and routes one clock net again away from an ICG pin's own V1 cut,
which had left the one V1.S.2 marker. Flat timing over both levels passes in func and shift at SS and FF (setup
+6.6 ps, hold +8.1 ps at FF, skew 96.2 ps, insertion 515.5 ps), and both scan flushes pass. The netlist freeze of the base revision is declared at commit 14fb76c, whose databases these are (Connection context cache specification, opening section). The B0 top round (935 MHz) now routes only the nets that it changes; on `top_fix_02`
(`top_b0_eco_05`) it resizes 1,075 cells (1.58%) and routes their 2,021 nets with no router violation, and its
final report misses setup by 2.4 ps at SS at 1069.5 ps (TNS -7.2 ps); B0 flat timing and B0 sign-off have not run. Figures below that name `top_eco_02` or
`signoff_top_03` are of the top on the RTL before both rounds. Every miss is listed in `signoff/pending` and below.

## Targets and measured results

Slack is at SS with 5% OCV and 35 ps setup uncertainty. Figures that rest on the SRAMs' typical-only timing view
are estimates. Run names refer to `runs/index.rst`; "sign-off" is the partition's last passing whole `signoff` run
(`signoff_bank_08`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at netlist freeze | 900 MHz (1.111 ns) | partition: setup +10.0 ps at SS, hold +5.4 ps at FF (sign-off, SIGNOFF PASS); top after its third ECO: setup +6.6 ps at SS, hold +8.1 ps at FF (sign-off, SIGNOFF PASS); flat over both levels setup +6.6 ps at SS, hold +8.1 ps at FF | signoff_bank_08, signoff_top_06, top_fix_02 |
| Core clock, B0 revision | 935 MHz by ECO | partition after its round on `bank_final_08`: setup +24.2 ps at SS, hold +5.6 ps at FF (sign-off), 103 of 27,986 cells resized or Vt-swapped, insertion -0.1 ps, SIGNOFF PASS (the partition is frozen only with the top); top: repair alone on the RTL before the rounds, not routed, -94.4 ps at SS in the repair's estimate (AXI read valid into a clock gate enable) | bank_b0_eco_03, signoff_bank_b0_04, top_b0_repair_01 |
| Fabric clock | 400 MHz, asynchronous | no fclk path failing on the routed top | top_eco_02 |
| Stage port budgets | 430 ps in and out | rebuilt top after its ECO: no stage port path among the setup misses, port register skew within the clocks group (PASS); routed top before the rounds: -5.6 ps on `ack_req_ready`, port register skew 69.1 ps | signoff_top_04, top_eco_02 |
| AXI4 port budgets | 580 ps in and out | rebuilt top at global route: no AXI setup path on the worst list, input hold -8.1 ps at FF on `axi_rdata[10]`; routed top before the rounds: -59.8 ps from `axi_rvalid` into a clock gate enable (sign-off) | top_grt_16, signoff_top_03 |
| AHB-Lite port budgets | 1.1 ns of fclk | met on the routed top | top_eco_02 |
| Insertion delay | at most 595 ps | rebuilt top: 515.5 ps flat at SS (358.2 ps at FF); routed top before the rounds 596.6 ps; partition 217.1 ps (share 240) | top_fix_02, top_eco_02, bank_final_08 |
| Skew | at most 100 ps | rebuilt top: 96.2 ps flat at SS (71.6 ps at FF), 107.5 ps before the second ECO's clock step; routed top before the rounds 193.3 ps; partition spread 21.5 ps (share 30) | top_fix_02, top_eco_05, top_eco_02, bank_final_08 |
| SLVT share | at most 35% of cells | partition 12.3%, top 9.7% at global route (9.0% routed before the rounds) | bank_final_08, top_grt_17, top_eco_02 |
| Outline | partition at most 17,900 um2, top at most 259,000 um2 | partition 167.508 x 106.380 um (17,820 um2), top 803.52 x 321.57 um (258,390 um2), each within its locked goal in sign-off's placement and goals groups | bank_final_05, top_eco_02 (sign-off groups run alone) |
| Partition starting utilization | 53% | 53.00% | bank_place_03 (`make figure-utilization`) |
| Channels between partitions | at most 12 um | 11.99 um | top_place_03 |
| Routing layers | partition to M6, top to M7 | partition routed on M2 to M6, no violation; top routed on M2 to M7, no router violation (M8 given to the global router but blocked); sign-off's routing and DRC pass on the repaired top (one M4 marker before its ECO) | bank_final_05, signoff_top_03, signoff_top_02 |
| Static IR drop | 1.0% partition, 2.0% top | partition passes sign-off's ir check; rebuilt top fed at its bumps passes sign-off's ir group, 1.44% in the run's figure; 2.50% and 3.32% on the routed top before the rounds | sign-off, signoff_top_04, signoff_top_03 |
| Idle hit latency | at most 10 edges | 10 edges from the farthest bank, with the stage input register of the RTL round (9 before it) | bench `+test=latency` |
| Throughput | 1000 contexts per 1000 cycles | 1033 (1039 before the first RTL round); the run fails below 1000 | bench `+test=workload` |
| Coverage | 90% of lines and branches | 99.676% and 99.605% on the second round's RTL (99.4% and 98.9% before the rounds) | func_top_01 |
| Partition size | about 22,000 cells | 22,136 synthesized, 27,986 routed with the ECO's hold buffers | sign-off |
| Top size | about 16,000 cells | on the second round's RTL 46,930 synthesized, 65,703 placed, 67,116 at global route and routed with the tree and hold buffers, 68,157 after the third ECO (`top_fix_02`) (7,261 buffers at `top_grt_16` carry the response data to the moved output registers); before the rounds 45,124 synthesized and 65,793 routed after the ECO | top_synth_07, top_place_11, top_grt_17, top_synth_04, top_eco_02 |
| SRAM macros | 40 | 40 (32 of 256x128, 8 of 64x64) | bank_final_05 |

## Known weaknesses

Not yet settled:

- The top signs off only after three ECO rounds on its routed wires. Its first ECO's routing of the changed nets
  alone did not converge in any try (`top_eco_03` ended at 5,494 router violations, `top_eco_04` read 5,343
  markers at 20% of its first pass and was stopped), so that ECO routes the whole top again on guides
  (`top_eco_05`, 3 h 16 min). The two later rounds route only their 467 and 512 changed nets. The global route
  stage still takes 338 of the 862 south-edge port nets along the die's edge and up the channels on M2 and M3; only
  the ECO's routing gives them straight guides, so the first repair reads the long wires and their delay.
- Sign-off's DRC runs its deck on a sample of 535 of the 2,673 windows. The V1.S.2 marker of the earlier runs
  came from the router's VIA12 beside an ICG pin's own V1 cut, a spacing that the router does not model; the same
  can stand in windows that the sample leaves out.
- Flat timing of the rebuilt top passes after its third ECO (`top_fix_02`) with little margin: hold +8.1 ps at
  FF, setup +6.6 ps at SS, skew 96.2 ps against 100 ps. The first ECO's clock step reads early arrivals by scaling
  late ones, 18 ps later than flat timing on `top_eco_05` (skew 107.5 ps there); the second reads them at SS
  directly and put 93 delay buffers in front of 92 leaves.
- The clock rule of the trunk, H-tree, stretch and tap nets keeps the minimum width, with double spacing, since the
  kit forbids even multiples of the minimum width on M4 to M7. The global route estimate then put the top's latest
  register 56 ps later than with the double-width rule (565.0 ps against 508.6 ps); on the routed wires the flat
  insertion is 516.9 ps.
- The stage output registers at the east and west edges now stand at their port buffers, so the response data
  crosses the spine on their data side. Repair buffers those wires with BUFx3 cells every 20 to 25 um (7,261
  buffers in front of 620 registers, 16 and 510 ps on the worst path), and nine of the ten setup misses at global
  route are there.
- The top's tree uses 807 delay buffers and 73 clock gate clones, and matches the partitions through their
  view's clock tree path plus 19 ps that one flat run showed the view to under-report.
- The repair limits with margin (slew to 240 ps, fanout 24, hold margin 10 ps) leave 2 slew pins at 324.3 ps in
  `signoff_top_04`, against 248 pins in `signoff_top_03` before them.
- Sign-off's ir and clocks groups pass in the whole run on the rebuilt top (`signoff_top_04`). The grid's M7 pairs
  stand where the drop analysis draws each partition's current; nothing checks the same current spread over the
  partition's pins.
- The partition's hold margin after its ECO is small: 5.4 ps at FF in sign-off, with flat timing across the
  hierarchy known to read hold inside a block 4 to 6 ps worse. Its input paths are repaired with a 10 ps wider
  margin than the rest, since routing after the repair took 13.8 ps from the fill data inputs in
  `bank_final_07`; a 20 ps margin on every endpoint ran out of buffers at the SRAM write data pins.
- With M7 as its top layer, the global router blocks M7 over the partitions as well as M6, so the south-edge port
  nets went round by the die's edge and the centre channel (about 270 um instead of 110 um) in every run up to
  `top_grt_08`. The top's global route now gives the router M8 and blocks it over the whole die, and detailed
  routing stays on M2 to M7; 338 of the 862 still go along the die's edge and up a channel (`top_grt_17`).
- Repair buffers on the nets between the south-edge ports and their buffers were legalised far from the wire they
  were meant for; those nets are held from repair at global route, and their drivers only sized. Input hold at
  FF on the R channel's data registers is the one miss that this leaves at global route (-5.6 ps).
- The partition's ECO stage routes the whole partition again along the old guides of the unchanged nets. Routing
  only the repaired nets over the others' wires gave hundreds of thousands of router violations in `bank_final_04`;
  the cause, found since, is that the stage extracts its parasitics in the session that routes, and extraction
  drops the router's patches from the wires it reads (44,113 lines with RECT in a DEF of the routed partition
  before extraction, 515 after). The top's ECO now extracts in a session of its own and, since routing only its
  changed nets did not converge either, routes the whole top again on guides; the partition's stage, which is
  signed off, is unchanged. Routing from fresh guides of every net
  lost 19 ps of setup against the repair's estimate (`bank_final_04`). Its hold margins cost 2,348 and 286 buffers
  in `bank_final_08`.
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
  four cycles after the read, so it always waits in the buffer, and an assertion in the partition's RTL now says so. The flag with the inverted reset keeps its
  power-up value, 1 in the mutant runs, which changes nothing. Only a send in the bank's first reset cycle could
  clear it, and by then the column, reset a cycle earlier, has stopped returning credits.
- The B0 rounds ran on stand-ins for the netlist-frozen databases. The partition's round signs off; the top's was
  repaired but not routed, and leaves -94.4 ps at SS on the AXI read valid into the slot gate's clone, -37.9 ps
  into the slot gate, -29.5 ps on `ack_req_ready` and -28.4 ps into the writeback data gate in the repair's
  estimate, for the RTL round that registers those ports. Its setup repair inserted no buffer (`RSZ-0075`).
  The rounds hold the clock nets' wires as FIXED through detailed routing, since the router otherwise rewired 54
  of the partition's 602 clock nets (`bank_b0_eco_01`). The top's round now routes every net but the clock nets again on guides, as the
  base ECO does, and has not run in that form.
- An AHB transfer in the two fabric clock cycles after `frst_n` rises completes with OKAY and no effect, while the
  slave is still in its synchronised reset.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off (only SIGNOFF PASS
is signed off), and OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in slang reader), Verilator, Icarus Verilog, KLayout's
Python module, and the ASAP7 platform as installed under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants,coverage` and the bench's bad input
(a late column hint), the four-state reset simulation and its bad input, the bump feed point check on a moved bump,
synthesizes and places `ctx_bank` through global placement, holds that placement to the floorplan and scan targets
and the starting utilization, and runs `signoff run --early` on both levels. Other targets:

| Target | What it does |
|---|---|
| `make model` | the two Murphi models of the lock and miss protocol (outside CI) |
| `make bench` | the bench on the RTL through the sign-off command |
| `make bank-final`, `make top-final` | every stage of a level to the routed database and GDS, each saved as `build/<level>/<n>_<stage>.odb` |
| `make power-sources` | the top's bump feed points, from its power grid stage, copied into the sign-off configuration; `make signoff-top` checks that the copy is current |
| `make signoff` | both levels to GDS, `signoff run` on each, the scan flush, the reset simulation, flat timing, the figure scripts and the B0 rounds with their sign-off |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make scan-flush-bank`, `make scan-flush-top` | a pattern through every scan chain of the routed netlists |
| `make flat-timing` | both levels' final netlists and parasitics timed flat, with insertion and skew |
| `make figures` | SLVT share, starting utilization, channel widths and the partition's clock spread, with their bad inputs |
| `make b0-timing` | both routed levels timed at the B0 period (1,069.5 ps) |
| `make bank-b0`, `make top-b0`, `make signoff-b0` | the B0 ECO rounds on the frozen routed databases, their cell-change and insertion checks, and the B0 sign-off runs |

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
