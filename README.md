# Kedge-ESP

Kedge-ESP is the exchange sender packer of a 200G query-offload SmartNIC.
It takes rows from two AXI4-Stream ports of the query engine, hashes each row's 64-bit key to one of 96 destinations, packs the rows into 512-byte pages, and sends each sealed page to transport as a frame with a header and a CRC-32C trailer once its destination holds a credit.
It is built in ASAP7 from RVT and LVT cells only, at 800 MHz, as one top level (`kedge_esp`) holding eight copies of one hardened partition (`kedge_part`, four 256x128 SRAM banks each, 32 in all).

![placed top: eight partitions around the spine](runs/kedge_esp_placed.png)

The design is **not signed off**.
Both levels are synthesized at full size with 12 destinations per partition and placed on their designed floorplans at 1.25 ns.
The partition has been routed to GDS and through one whole `signoff` run, which failed on three checks listed in `signoff/pending`; the top is placed and not yet routed.
RTL is not frozen yet.
The figures below come from the runs recorded in `runs/` (the run table is `runs/index.rst`), on the commits named there.

| target | specification | measured | run |
|---|---|---|---|
| SLVT instances | 0 in every netlist and GDS | 0 in both synthesized netlists; the GDS is not yet checked by the script | `make check-vt`, trial synthesis |
| ingress throughput, uniform workload | at least 1.8 beats per cycle | 1.83 | bench `+test=workload` |
| row beat to SRAM write | at most 8 cycles | 7 | `make latency` |
| credit beat to first transport beat | at most 7 cycles | 7 (bench, first edge that samples tvalid high) | bench `+test=latency` |
| core_clk 800 MHz at SS, partition | setup and hold met, 5% OCV | setup +4.0 ps, hold +0.24 ps after routing | partition sign-off |
| core_clk 800 MHz at SS, top | WNS within 5% at placement | WNS -5.3 ps placed (ideal clocks, partition views from placement) | top placement |
| clock insertion, partition share | 340 ps of the 590 ps | 230 ps at SS, skew 59 ps | partition sign-off |
| clock insertion and skew, both levels | 590 ps, 100 ps | not measured yet (no top tree) | |
| static IR drop | 0.5% partition, 2.5% top | 0.237% partition; top not run | partition sign-off |
| DRC, LVS | clean | partition clean; top not run | partition sign-off |
| partition utilization at start | 53% | 53.2% | partition placement |
| cells | about 208,000 placed | partition 34,303 placed and routed, top own logic 48,912 placed: about 323,000 | runs |
| mutants, coverage | 85% and 70%, 90% | 86.7% and 90% (first draw 93.3% and 90%), 100% lines and branches | partition sign-off, CI |

The top's synthesized netlist holds 46,984 cells, under the 48,000 that the sign-off size check allows (1.5 times the planned 32,000) but three times the hand-off sheet's estimate of 16,000, mostly in the eight slot FIFOs and the credit counters (`runs/trial_synthesis.rst`).

## Tools

The project needs the installed sign-off command `signoff` (read `signoff help`); only its SIGNOFF PASS counts as signed off.
It also uses OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian package) for `make model`.

## Use

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: locked limits, design and bench of both levels, mutants at the top, the model and own-check tests, the partition flow through placement and scan stitching with its checks, early sign-off of both levels, the floorplan and scan settings check, and the Vt mix of both netlists |
| `make part-place`, `make top-place` | the partition's and the top's flow through detailed placement |
| `make part-gds`, `make part-signoff` | the partition's back end to GDS, and its whole sign-off run |
| `make model` | the two Murphi models (outside CI) |
| `make latency`, `make xcheck`, `make floorplan-check`, `make part-clock`, `make part-scan-shift` | the project's own checks |

CI runs `.ci/run`, which installs pytest and calls `make check`.
Build output goes to `build/`, which is best made a link to a folder under /var/cache.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `scan`) |
| `flow/` | technology set-up, ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their tests |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the run table, run records and layout pictures |

## Known weaknesses

- `make signoff`, which is to rebuild both levels to GDS and run every check, does not exist yet; the partition's stages and `make part-signoff` exist, the top's route, GDS and sign-off do not.
- Flat timing across both levels, the top's clock tree, and the flat insertion-delay check are not done.
- Four mutant survivors cannot be caught at the ports (a descriptor's clock gate kept shut during reset, the reset value of a table byte count, the open flag's reset, an SRAM write pin stuck at 1); the timeout counter's saturation at 65,535 ticks is not tested, because reaching it takes over 524,000 cycles.
- The fakeram's Liberty view is typical only, so every SRAM timing and power figure is an estimate.
