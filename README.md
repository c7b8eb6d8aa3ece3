# ctx_cache

`ctx_cache` is the connection context cache of a 400G TCP offload NIC. It holds 512-bit TCP contexts for up to a
million connections and serves four pipeline stages (receive, ACK/timer, transmit, host command), each with a
valid/ready request port and a 128-bit response port. Eight identical hardened partitions, `ctx_bank`, each hold a
64-set, 4-way tag array, 256 context lines in four SRAMs and a 32-entry lock table that grants a connection to one
stage at a time. The top holds the request and response crossbars along a central spine, a 16-entry miss queue that
merges repeat misses, a two-entry writeback buffer, a 256-bit AXI4 master and AHB-Lite registers on the fabric clock.
It is built on ASAP7 for 900 MHz, and 935 MHz in the B0 revision by timing ECO.

![ctx_bank routed: four data SRAMs along the far edge, the tag SRAM by the spine edge, signal routing on M4 to M6](doc/images/ctx_bank_routed.png)

**Status: not signed off.** The RTL is frozen at commit 924ba9c. The partition `ctx_bank` is routed to GDS with no
router violation, and its whole `signoff` run (`signoff_bank_02`) failed on slack (setup -25.4 ps, hold -16.4 ps
at FF) and on the partition's own mutant score (80% against 85%), and passed the other 25 checks. New bench tests
have since taken that mutant score to 29 of 30 and 18 of 20 (PASS), in a mutants-only run. The top
`ctx_cache` is placed and has its clock tree, and its global route has no overflow, but setup on the routed wires
is -208.1 ps (`top_grt_02`), on AXI ports whose buffers stand far from their pins, so detailed routing has not
started: the top has no GDS and no whole `signoff` run yet. Every miss is listed in `signoff/pending` and below.

## Targets and measured results

Slack is at SS with 5% OCV and 35 ps setup uncertainty. Figures that rest on the SRAMs' typical-only timing view
are estimates. Run names refer to `runs/index.rst`; "sign-off" is the partition's whole `signoff` run
(`signoff_bank_02`) on commit d449ef2's layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at netlist freeze | 900 MHz (1.111 ns) | partition routed: setup -25.4 ps at SS, hold -16.4 ps at FF and -2.2 ps at TT (sign-off); top -84.0 ps after its clock tree, -208.1 ps at global route | bank_final_03, top_cts_01, top_grt_02 |
| Core clock, B0 revision | 935 MHz by ECO | not run | |
| Fabric clock | 400 MHz, asynchronous | no fclk path failing after the top's clock tree | top_cts_01 |
| Stage port budgets | 430 ps in and out | met after the top's clock tree; the transmit port's send logic fails on global-route wires | top_cts_01, top_grt_01 |
| AXI4 port budgets | 580 ps in and out | -208.1 ps on `axi_wdata`, -185.2 ps on `axi_rdata` at global route | top_grt_02 |
| AHB-Lite port budgets | 1.1 ns of fclk | met after the top's clock tree | top_cts_01 |
| Insertion delay | at most 595 ps | partition 225.8 ps (share 240); top's latest branch 461.2 ps mean at SS; flat figure not run (top not routed) | bank_final_03, top_cts_01 |
| Skew | at most 100 ps | partition spread 33.5 ps (share 30); top: 125 of 130 branches within 10 ps of the latest mean | bank_final_03, top_cts_01 |
| SLVT share | at most 35% of cells | partition 14.3%, top 8.9% after its clock tree | bank_final_03, top_cts_01 |
| Partition starting utilization | 53% | 53.00% | bank_place_03 (`make figure-utilization`) |
| Channels between partitions | at most 12 um | 11.99 um | top_place_03 |
| Routing layers | partition to M6, top to M7 | partition routed on M2 to M6, no violation; top global route on M2 to M7, no overflow | bank_final_03, top_grt_01 |
| Static IR drop | 1.0% partition, 2.0% top | partition passes sign-off's ir check | sign-off |
| Idle hit latency | at most 10 edges | 9 edges | bench `+test=latency` |
| Throughput | 1000 contexts per 1000 cycles | 1039 | bench `+test=workload` |
| Coverage | 90% of lines and branches | 99.4% and 98.9% | cov_01 |
| Partition size | about 22,000 cells | 22,136 synthesized, 25,632 routed | sign-off, bank_final_03 |
| Top size | about 16,000 cells | 45,116 synthesized, 52,733 placed, 63,177 with the clock tree and 7,041 hold buffers | top_synth_03, top_place_03, top_cts_01 |
| SRAM macros | 40 | 40 (32 of 256x128, 8 of 64x64) | bank_final_03 |

## Known weaknesses

Not yet settled:

- The ECO stage (`make bank-eco`) repairs the routed partition, but the detailed router then reports hundreds of
  thousands of violations on its first pass instead of routing the repaired nets alone, so it is kept out of the
  chain to the final database.
- The partition's clock spread is 33.5 ps against its 30 ps share. Gated branches are balanced by their mean
  arrival, and the response data register spreads around it.
- Three of the partition's own mutants survive, and none can be reached from the top's ports: the reset value of
  `rsp_dest`, which the column reads only with `rsp_valid`, and in the control group the direct path of beat 3 and
  the reset of beat 3's stored flag in buffer half 1. Two column credits that come back four cycles after use let
  a bank send at most two beats in any four cycles, and beat 3 could go direct only with all four beats sent in the
  four cycles after the read, so it always waits in the buffer. The flag with the inverted reset keeps its
  power-up value, 1 in the mutant runs, which changes nothing. Only a send in the bank's first reset cycle could
  clear it, and by then the column, reset a cycle earlier, has stopped returning credits.
- The top's AXI port buffers stand near their registers, not at their pins, and no repair buffers the wire to the
  pin (slew of 1,327 ps on `axi_wdata[152]`); the placement repair also put three buffers between the clock port
  and the root buffers.
- An AHB transfer in the two fabric clock cycles after `frst_n` rises completes with OKAY and no effect, while the
  slave is still in its synchronised reset.
- The top's placement and clock tree use the partition's views from its clock tree stage, not from the routed
  partition; those figures are estimates until the top is rerun on the routed views.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off (only SIGNOFF PASS
is signed off), and OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in slang reader), Verilator, Icarus Verilog, KLayout's
Python module, and the ASAP7 platform as installed under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants,coverage`, the four-state reset
simulation and its bad input, synthesizes and places `ctx_bank` through global placement, holds that placement to
the floorplan and scan targets and the starting utilization, and runs `signoff run --early` on both levels. Other
targets:

| Target | What it does |
|---|---|
| `make model` | the two Murphi models of the lock and miss protocol (outside CI) |
| `make bench` | the bench on the RTL through the sign-off command |
| `make bank-final`, `make top-final` | every stage of a level to the routed database and GDS, each saved as `build/<level>/<n>_<stage>.odb` |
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
