# ctx_cache

`ctx_cache` is the connection context cache of a 400G TCP offload NIC, built on ASAP7. It holds 512-bit TCP
contexts for up to a million connections and serves four pipeline stages (receive, ACK/timer, transmit, host
command), each with a valid/ready request port and a 128-bit response port. Eight identical hardened partitions,
`ctx_bank`, each hold a 64-set, 4-way tag array, 256 context lines in four SRAMs and a 32-entry lock table that
grants a connection to one stage at a time. The top holds the request and response crossbars along a central spine,
a 16-entry miss queue that merges repeat misses, a two-entry writeback buffer, a 256-bit AXI4 master and AHB-Lite
registers on the fabric clock. The base revision runs at 900 MHz; the B0 revision takes the same netlist to 935 MHz
by timing ECO.

![ctx_cache routed on the present RTL (top_final_10, rebuilt on the replaced machine with the flow of d499d5d, after three ECO rounds): eight partitions in two rows about the spine, the spine routed on M4 and M6, the south-edge port nets crossing the south row straight on M7 (drawn by scripts/layout_picture.py --wires)](doc/images/ctx_cache_routed.png)

## Status

Neither revision is signed off on the present RTL. The last layout signed off in full is the base revision of
14fb76c (`signoff_top_06` on `top_fix_02`), and it carries both faults below; no B0 top has been signed off.

- **Request path changed after the freeze (8702220, a95875d).** Two faults were mended in the top's RTL. A column
  could stop taking transfers for good when its kept turn and the refused stages' resends fell out of step, which
  hung every port under lock traffic on two banks. Clearing `ENABLE` between the transfers of a WRITE_UNLOCK held the
  other stages' taken requests to that bank until the cache was enabled again. The bench shows each fault on the RTL
  before (7d5f59d) and passes 12 of 12 on the new RTL, mutants and coverage pass (`func_top_03`,
  runs/request_path.rst). The partition's RTL did not change.
- **Layout on the new RTL (being rebuilt).** The build folder was lost with a change of machine, and every database
  is being built again from the repository (runs/request_path.rst, "Rebuild on a replaced machine"). The detailed
  router of this machine gives other wires than the earlier one from the same guides, so the figures are new. The
  partition (`rebuild_03`) gives SIGNOFF PASS with setup +0.7 ps at SS and hold +5.4 ps at FF (`signoff_bank_13`),
  and its B0 round resized 120 cells (0.43%) for setup +10.9 ps at 1069.5 ps (`bank_b0_rebuild_02`). The top is
  synthesized (47,265 cells), placed, its tree built, globally routed with no overflow (`top_grt_19`) and routed in
  detail with no router violation (`top_route_06`: setup -62.8 ps at SS, hold -20.7 ps at FF on its extraction). The
  first ECO changed 1,148 cells and routed the whole top again with no router violation (`top_eco_11`); the second
  ECO changed 342 cells and routed them with no router violation once one pin without access was listed
  (`top_fix_10`). The third ECO's repair changed 152 cells for setup +5.6 ps and hold +8.0 ps at FF on estimates,
  and its V1 corner scan found one router via at an ICG's own V1 cut over the whole top, whose net it routes again
  (`top_fix2_08`). Its route ended with no router violation and no such via left (`top_fix2_09`). The final stage
  reads setup +5.6 ps at SS and hold +7.6 ps at FF on its own extraction, with 67,399 cells (`top_final_10`). The
  flat timing passes over both levels (setup +0.7 ps at SS, skew 96.4 ps) and scan flush passes. The top's
  sign-off, the B0 top round and the hand-off have not ended on this machine.
- **The earlier layout of the new RTL (`top_fix_07`, before the change of machine).** It reached a final report of
  setup +5.4 ps at SS and hold +6.0 ps at FF after three ECO rounds, and its sign-off run failed on one DRC marker
  (V1.S.2, a via-to-via corner spacing) and passed the 28 other groups (`signoff_top_07`). The marker stood between a
  router VIA12 and a cell pin's own V1 cut, which the detailed router does not model; the flow now finds every such
  via itself and routes its net again (flow/scripts/v1_corner.tcl). That layout no longer exists.
- **Layouts of the RTL before the change (netlist freeze 14fb76c).** The base revision gave SIGNOFF PASS at both
  levels (`signoff_bank_08`, `signoff_top_06` on `top_fix_02`), and the B0 revision at the partition
  (`signoff_bank_b0_05`), with the B0 top's whole sign-off failing only on a configuration entry since added
  (`signoff_top_b0_01`). Those databases carry both faults. Their figures stay in the table below as the record
  of that netlist, and they are not for hand-off. No v1.0 tag exists.

## Targets and measured results

Slack is at SS with 5% OCV and 35 ps setup uncertainty (8 ps hold uncertainty), from `signoff run` where a sign-off
run is named and from the flow's final report otherwise. Every figure names its run (`runs/index.rst`) and a
commit: the one whose files made it, or, for a run made before the netlist freeze was committed, the commit that
recorded it. The partition's figures of 3619580 and 464c40c rebuilt unchanged at 8b41312 (`clean_build_01`). Figures that rest on the SRAMs' typical-only timing view are estimates. The first two result columns are
of the layouts of the RTL before the request path change, which carry its two faults (see Status); the last one
is of the layout on the present RTL, as far as it has gone.

| Target | Limit | Base revision, 900 MHz, RTL of 14fb76c | B0 revision, 935 MHz, RTL of 14fb76c | Base revision, 900 MHz, RTL of a95875d, rebuilt on the replaced machine (flow of 605fd07) |
|---|---|---|---|---|
| Core clock, partition | 1.111 ns; B0 1.0695 ns | setup +10.0 ps, hold +5.4 ps at FF, SIGNOFF PASS (`signoff_bank_08`, 3619580; rebuilt with the same figures in `clean_build_01`, 8b41312) | setup +24.2 ps, hold +5.6 ps at FF, SIGNOFF PASS (`signoff_bank_b0_04`, 464c40c; again in `signoff_bank_b0_05` and the release run `release_bank_b0_01` on `bank_b0_eco_04`, 5de4776) | setup +0.7 ps, hold +5.4 ps at FF, SIGNOFF PASS (`signoff_bank_13` on `rebuild_03`); B0 round setup +10.9 ps, hold +5.3 ps at FF at 1.0695 ns, SIGNOFF PASS (`signoff_bank_b0_07` on `bank_b0_rebuild_03`) |
| Core clock, top | as above | setup +6.6 ps, hold +8.1 ps at FF, SIGNOFF PASS (`signoff_top_06` on `top_fix_02`, 14fb76c) | setup +10.2 ps at SS, hold +8.1 ps at FF in the flow's final report (`top_b0_eco_06`, 5de4776); not signed off | setup -17.0 ps, hold -15.3 ps at FF at global route with no overflow (`top_grt_19`); routed with no router violation, setup -62.8 ps and hold -20.7 ps at FF on its extraction before the ECO stages (`top_route_06`); first ECO routed with no router violation (`top_eco_11`); final stage's report after three ECO rounds: setup +5.6 ps, hold +7.6 ps at FF (`top_final_10`); not signed off. The earlier machine's layout read +5.4 ps and +6.0 ps in its final report (`top_fix_07`) and failed sign-off on one DRC marker (`signoff_top_07`) |
| Flat timing over both levels | setup and hold met, func and shift, SS and FF | func: setup +6.6 ps, hold +14.8 ps at SS and +8.1 ps at FF; shift passes (`top_fix_02`, 14fb76c; the same in `clean_build_01`, 8b41312) | func at 1069.5 ps: setup +10.2 ps, hold +14.6 ps at SS and +8.1 ps at FF; shift passes (`b0_flat_01` on `top_b0_eco_06`, 5de4776) | func: setup +0.7 ps, hold +14.4 ps at SS and +7.4 ps at FF; shift passes (`flat_timing_10` on `top_final_10`) |
| Insertion delay of `clk` | at most 595 ps; B0 within 20 ps of the frozen figure | 515.5 ps flat at SS, 358.2 ps at FF (`top_fix_02`, 14fb76c); partition 217.1 ps against its 240 ps share (`bank_final_08`, 3619580) | flat 515.7 ps at SS, +0.2 ps on the frozen figure (`b0_flat_01`, `b0_checks_01`, 5de4776); partition -0.1 ps (`b0_checks_01`) | 509.4 ps flat at SS, 355.1 ps at FF (`flat_timing_10`); partition 216.8 ps against its 240 ps share (`rebuild_03`) |
| Skew | at most 100 ps | 96.2 ps flat at SS, 71.6 ps at FF (`top_fix_02`, 14fb76c); partition spread 21.5 ps (`bank_final_08`) | 96.3 ps flat at SS, 71.6 ps at FF (`b0_flat_01`, 5de4776) | 96.4 ps flat at SS, 73.3 ps at FF (`flat_timing_10`); partition spread 21.2 ps (`rebuild_03`) |
| ECO cell changes | at most 4% of a level's cells | n/a | partition 103 of 27,986 (0.37%) (`bank_b0_eco_04`, 5de4776, counted by `b0_checks_bank_01`); top 2,216 of 68,157 (3.25%) over both rounds of `top_b0_eco_06` (`make b0-changes` in `b0_checks_01`, 5de4776) | partition's B0 round 120 of 27,935 (0.43%) (`bank_b0_rebuild_03`, the flow's count); the top's B0 round not run |
| SLVT share | at most 35% of cells | partition 12.3% (`bank_final_08`), top 10.4% (`top_fix_02`) | partition 12.5%, top 11.8%, 12.34% flat (`make b0-slvt` in `b0_checks_01`, 5de4776) | partition 12.3% (`rebuild_03`), 12.5% after its B0 round; top 8.1% at global route (`top_grt_19`) and 8.9% in the final stage's report (`top_final_10`); 11.51% flat (`figures_10`) |
| Stage, AXI4 and AHB-Lite port budgets | 430, 580 and 1,100 ps | met: sign-off's slack group passes with them (`signoff_top_06`, 14fb76c) | not signed off at the top | not run |
| Static IR drop | 1.0% partition, 2.0% top | both pass sign-off's ir group (`signoff_bank_08`, `signoff_top_06`) | partition passes (`signoff_bank_b0_04`, `signoff_bank_b0_05`) | partition passes (`signoff_bank_13`, `signoff_bank_b0_07`) |
| Outline | partition at most 17,900 um2, top at most 259,000 um2 | 17,820 um2 and 258,388 um2 (`signoff_bank_08`, `signoff_top_06`) | the same outline, held by the round | the same outline |
| Idle hit latency | at most 10 edges | 10 edges (bench `+test=latency` in `signoff_top_06`) | the same netlist | 10 edges (bench `+test=latency`, `func_top_03`) |
| Throughput | 1,000 contexts per 1,000 cycles | 1,033 (bench `+test=workload` in `signoff_top_06`) | the same netlist | 1,054 (bench `+test=workload`, `func_top_03`) |
| Coverage | 90% of lines and branches | 99.676% and 99.605% (`func_top_01`, 4804874) | the same RTL | 99.68% and 99.61% (`func_top_03`) |
| Partition size | about 22,000 cells | 22,136 synthesized, 27,986 routed with the ECO's hold buffers (`clean_build_01`, 8b41312, as in `bank_final_08`) | 27,986 | 22,136 synthesized, 27,935 routed (`rebuild_03`) |
| Top size | about 16,000 cells | 46,930 synthesized (`clean_build_01`, 8b41312, as in `top_synth_07`), 65,703 placed (`clean_build_01`), 68,157 routed (`top_fix_02`, 14fb76c) | 68,157 | 47,265 synthesized, 64,635 placed (`top_place_13`), 66,383 at global route (`top_grt_19`), 67,399 routed after three ECO rounds (`top_final_10`) |
| SRAM macros | 40 | 40: five in each of the eight partitions, 32 of 256x128 and 8 of 64x64 (`clean_build_01`, 8b41312) | 40 | 40 |
| Channels between partitions | at most 12 um | 11.92 um on the final database (`make figure-channels` in `clean_build_01`, 8b41312; 11.99 um at placement in `top_place_03`, d449ef2) | the same floorplan | 11.92 um on the final database (`figures_10`) |

## Known weaknesses

- **Hang test tied to its seed.** The bench phase that hangs the old column arbiter (`hits_in_two_banks`) does so
  only with its stream seed and twelve requests open a stage; with eight open, no seed of 30 hung within 8,000
  cycles. The column's offer-to-offer assertion does not depend on the seed but fires only where traffic brings the
  case about (runs/request_path.rst).
- **ECO stages written for the earlier wires.** The top's three ECO stages were scripted on the routed top of
  14fb76c, and their lists of pins without access were written for the wires of the earlier machine: one pin for
  the second ECO (flow/ctx_cache/fix_access_pins.txt), none for the third or the B0 top. On this machine the
  partition's B0 round stopped on such a pin and now reads a list of its own (flow/ctx_bank/b0_access_pins.txt). A
  route that stops on a pin is started again by hand with the pin listed. On the layout of the new RTL the first
  ECO's clock step stopped in `remove_buffers` with GRT-0703 (`top_eco_06`), and now takes its delay buffers out by
  name pattern. The incremental global route then made the guides of four partition pin clock nets without the
  clock rule's room (GRT-0273); the nets keep the rule in the database (`clock_ndr_probe_01`), so the detailed
  router spaces them on guides that did not allow for it (runs/request_path.rst).
- **Wires that repair_design leaves over the slew limit.** repair_design judges a wire by its own estimate, which
  read a routed 148.5 um port wire under the 320 ps limit where its extraction read 378.9 ps, and it left the
  wire in two rounds. The third ECO splits each such wire at its midpoint (slew_split.tcl), but only wires from one
  driver to one load; a net with more loads over the limit stops that stage.
- **B0 top.** The round's repair read +9.8 ps on frozen wires with estimates on its 2,021 changed nets, and the
  final report read -2.4 ps once those nets were routed (`top_b0_eco_05`, 14fb76c). The round now aims 22 ps over
  the target. At that margin it resized 2,214 cells (3.25% of the 4% allowed) and left 3,822 nets to route
  (`top_b0_eco_06`, 5de4776). Its route took 2 h 8 min and twelve passes, the first with 24,350 violations
  (14,070 in `top_b0_eco_05`), and the routed wires took 20.4 ps of the estimate, to +1.0 ps. The failing paths of
  `top_b0_eco_05` were not read.
- **Hold as the ECO rounds read it.** The SDC's port budgets pick their reference clock pin when the SDC is read,
  and the rounds read it before the SPEF, on estimated clock wires. On the partition at the B0 period that read hold
  at FF +8.5 ps where the final report reads +5.0 ps (`sdc_reread_probe_01`, 5de4776). The B0 rounds now read the
  SDC again after the SPEF (`bank_b0_eco_04`, 5de4776, same 103 cells, SIGNOFF PASS in `signoff_bank_b0_05`). The
  base revision's three top ECO stages still read it the old way, as frozen; their hold readings were not
  compared with the final report's in this way.
- **The chain is long.** From an empty build folder, the partition takes about an hour and the top about ten at
  8 threads (its full route 2 h 22 min, the first ECO's full route again 3 h 16 min). The layout on the present RTL
  runs the top at 12 threads, and its full route took 3 h 14 min there (`top_route_05`), the first ECO's 3 h 52 min
  with a 44.7 GB peak of the machine's 47 GB (`top_eco_09`). `make signoff` therefore
  has not run in one go; the databases are built stage by stage through `make`, whose stages are redone only when
  their inputs' content changes.
- **Three ECO rounds on the top.** The top takes three rounds on its routed wires. The pins without access and
  the split wires are named by list files or found on one layout's wires, so these steps hold only for a top that
  rebuilds to the same wires; a new machine's router did not (runs/request_path.rst).
- **Sampled DRC.** Sign-off's DRC runs its deck on 535 of the top's 2,673 windows (`signoff_top_06`, 14fb76c). Both
  top layouts that reached sign-off read one V1.S.2 marker, between a router VIA12 and a cell pin's own V1 cut,
  which the router does not model. The flow's V1 corner scan (flow/scripts/v1_corner.tcl) now finds such vias over
  the whole top in the third ECO and in each later route, but it is the flow's own reading of the rule's corner
  distance, not the deck's: a marker of another kind can still stand in windows that the sample leaves out.
- **Small margins at 900 MHz.** Flat timing passes with hold +8.1 ps at FF, setup +6.6 ps at SS and skew 96.2 ps
  against 100 ps (`top_fix_02`, 14fb76c). The partition's hold is +5.4 ps at FF in sign-off (`signoff_bank_08`,
  3619580, and `signoff_bank_10`, 8b41312), while flat timing is known to
  read hold inside a block 4 to 6 ps worse.
- **Clock rule.** The trunk, H-tree, stretch and tap nets keep the minimum width with double spacing, since the kit
  forbids even multiples of the minimum width on M4 to M7.
- **Response data wires.** The stage output registers stand at their port buffers at the east and west edges, so
  the response data crosses the spine on their data side through 7,261 BUFx3 repair buffers (`top_grt_16`, recorded at fbd0768).
- **South-edge port nets.** The global route stage takes 338 of the 862 south-edge port nets along the die's edge
  and up the channels; only the ECO's routing gives them straight guides on M7.
- **Partition ECO.** The partition's ECO stage routes the whole partition again on the old guides of the unchanged
  nets, since its extraction in the routing session drops the router's patches. The top extracts in a session of
  its own; the partition's signed-off stage is unchanged.
- **IR drop model.** The grid's M7 pairs stand where the drop analysis draws each partition's current; nothing
  checks the same current spread over the partition's pins.
- **Surviving mutants.** Three of the top's and three of the partition's mutants survive. Each is argued in the
  bench's comments to change no outcome that the Interface specification fixes, and the partition's beat 3 case is
  asserted in its RTL; the writeback grant pointer case rests on bench runs, not on a proof.
- **SRAM timing.** The SRAMs have only a typical timing view; every figure that rests on their arcs is an estimate.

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
| `make b0-flat-timing` | both B0 levels' final netlists and parasitics timed flat at the B0 period, with insertion and skew |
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
