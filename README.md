# ctx_cache

`ctx_cache` is the connection context cache of a 400G TCP offload NIC. It holds 512-bit TCP contexts for up to a
million connections and serves four pipeline stages (receive, ACK/timer, transmit, host command), each with a
valid/ready request port and a 128-bit response port. Eight identical hardened partitions, `ctx_bank`, each hold a
64-set, 4-way tag array, 256 context lines in four SRAMs and a 32-entry lock table that grants a connection to one
stage at a time. The top holds the request and response crossbars along a central spine, a 16-entry miss queue that
merges repeat misses, a two-entry writeback buffer, a 256-bit AXI4 master and AHB-Lite registers on the fabric clock.
It is built on ASAP7 for 900 MHz, and 935 MHz in the B0 revision by timing ECO.

![ctx_cache after placement: eight partitions in two rows around the spine](doc/images/ctx_cache_placed.png)

**Status: not signed off.** Both levels are synthesized and placed, and the partition has its clock tree and global
route. Detailed routing, GDS, the top's clock tree and a whole `signoff` run have not been made yet. CI runs the
function checks (bench and mutants), the partition's flow through global placement and the early constraint checks.
The misses measured so far are in the table below and in `signoff/pending`. The top's placement
figures come from before the request crossbar change that raised throughput (seven entries a port, refusals per
column); the top has not been placed again since.

Known weaknesses, not yet settled:

- An AHB transfer in the two fabric clock cycles after `frst_n` rises completes with OKAY and no effect, while the
  slave is still in its synchronised reset.
- R beats interleaved between banks are handled by the miss queue but not exercised by the bench, so the integration
  notes ask for a read interleaving depth of one.
- The bench test for a miss credit returned before the fill passes on the faulty design once the RTL assertions are
  off; the bank's assertion is what catches that fault.

## Targets and measured results

Slack is at SS with 5% OCV and 35 ps setup uncertainty, with ideal clocks (before the clock tree). Figures that rest
on the SRAMs' typical-only timing view are estimates. Run names refer to `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at netlist freeze | 900 MHz (1.111 ns) | partition WNS +30.1 ps placed, -2.2 ps after the tree at global route; top WNS -17.8 ps placed | bank_place_02, bank_grt_01, top_place_01 |
| Core clock, B0 revision | 935 MHz by ECO | not run | |
| Fabric clock | 400 MHz, asynchronous | top placed with every crossing bounded, no fclk path failing | top_place_01 |
| Stage port budgets | 430 ps in and out | met in placement (ideal clocks) | top_place_01 |
| AXI4 port budgets | 580 ps in and out | -17.8 ps on `axi_rdata` into the miss queue | top_place_01 |
| AHB-Lite port budgets | 1.1 ns of fclk | met in placement (ideal clocks) | top_place_01 |
| Insertion delay, skew | at most 595 ps, 100 ps | partition alone: 288 ps and 75 ps at SS, over its shares of 240 ps and 30 ps; top tree not built | bank_cts_01 |
| SLVT share | at most 35% of cells | partition 11.8%, top 4.3% | bank_place_02, top_place_01 |
| Partition starting utilization | 53% | 53.0% | bank_place_02 |
| Channels between partitions | at most 12 um | 11.99 um | top_place_01 |
| Routing layers | partition to M6, top to M7 | partition global route on M2 to M6 with no overflow; detailed route not finished | bank_grt_01 |
| Static IR drop | 1.0% partition, 2.0% top | not run | |
| Idle hit latency | at most 10 edges | 9 edges | bench `+test=latency` |
| Throughput | 1000 contexts per 1000 cycles | 1039 | bench `+test=workload` |
| Partition size | about 22,000 cells | 21,941 synthesized, 22,010 placed | bank_synth_01, bank_place_02 |
| Top size | about 16,000 cells | 44,804 synthesized with seven-entry ports (40,564 before), 49,018 placed before that change | top_synth_02, top_synth_01, top_place_01 |
| SRAM macros | 40 | 40 (32 of 256x128, 8 of 64x64) | bank_place_02 |

## Tools

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off (only SIGNOFF PASS
is signed off), and OpenROAD-flow-scripts with OpenROAD, Yosys (with its built-in slang reader), Verilator, KLayout's
Python module, and the ASAP7 platform as installed under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants`, synthesizes and places `ctx_bank` through
global placement, holds that placement to the floorplan and scan targets, and runs `signoff run --early` on both
levels. Other targets:

| Target | What it does |
|---|---|
| `make model` | the two Murphi models of the lock and miss protocol (outside CI) |
| `make bench` | the bench on the RTL through the sign-off command |
| `make bank-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level, each stage saved as `build/<level>/<n>_<stage>.odb` |
| `make bank-abstract` | LEF and Liberty of the placed partition for the top |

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
