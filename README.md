# Kedge-ESP

Kedge-ESP is the exchange sender packer of a 200G query-offload SmartNIC.
It takes rows from two AXI4-Stream ports of the query engine, hashes each row's 64-bit key to one of 96 destinations, packs the rows into 512-byte pages, and sends each sealed page to transport as a frame with a header and a CRC-32C trailer once its destination holds a credit.
It is built in ASAP7 from RVT and LVT cells only, at 800 MHz, as one top level (`kedge_esp`) holding eight copies of one hardened partition (`kedge_part`, four 256x128 SRAM banks each, 32 in all).

![placed partition](runs/kedge_part_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on their designed floorplans; routing, GDS and the full sign-off runs are the next work.
Figures below come from the runs named in runs/index.rst, on the commit given there.

| target | specification | measured | run |
|---|---|---|---|
| SLVT instances | 0 in every netlist and GDS | 0 in both synthesized netlists (scripts/vt_mix.py) | trial synthesis |
| ingress throughput, uniform workload | at least 1.8 beats per cycle | 1.83 | bench `+test=workload` |
| row beat to SRAM write | at most 8 cycles | 7 | `make latency` |
| credit beat to first transport beat | at most 7 cycles | 7 (bench), tvalid high after edge 6 (probe) | bench `+test=latency`, `make latency` |
| core_clk at SS, partition, placed | 1.25 ns, WNS within 5% at placement | WNS +19.5 ps, TNS 0 (ideal clocks) | partition placement |
| core_clk at SS, top, placed | 1.25 ns | not met yet, see runs/index.rst | top placement |
| partition clock insertion | 340 ps of the 590 ps budget | 293 ps at SS, skew 65 ps (estimated parasitics) | partition clock tree |
| partition utilization at start | 53% | 53.2% | partition placement |
| cells | about 208,000 placed | about 320,000 projected at D = 12 | trial synthesis |
| hold at FF, IR drop, DRC, LVS | met | not run yet | |

## Tools

The project needs the installed sign-off command `signoff` (read `signoff help`); only its SIGNOFF PASS counts as signed off.
It also uses OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian package) for `make model`.

## Use

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: locked limits, design and bench of both levels, mutants at the top, the model and own-check tests, the partition flow through placement with its checks, early sign-off of the partition, and the floorplan and scan settings check |
| `make part-place`, `make top-place` | the partition's and the top's flow through detailed placement |
| `make model` | the two Murphi models (outside CI) |
| `make latency`, `make xcheck`, `make floorplan-check` | the project's own checks |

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
