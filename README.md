# Kedge-ESP

Kedge-ESP is the exchange sender packer of a 200G query-offload SmartNIC.
It takes rows from two AXI4-Stream ports of the query engine, hashes each row's 64-bit key to one of 96 destinations, packs the rows into 512-byte pages, and sends each sealed page to transport as a frame with a header and a CRC-32C trailer once its destination holds a credit.
It is built in ASAP7 from RVT and LVT cells only, at 800 MHz, as one top level (`kedge_esp`, 599.8 x 336.7 um) holding eight copies of one hardened partition (`kedge_part`, 140 x 144.3 um, four 256x128 SRAM banks each, 32 in all).

![routed top, sixth pass: eight partitions around the spine](runs/kedge_esp_routed_pass6.png)

## Status

The design is **not signed off**.
The partition is closed: its layout ends SIGNOFF PASS in a whole `signoff` run (partition sign-off 4, 673da62).
The top is open: its last routed layout, the fourth pass, ends SIGNOFF FAIL with 23 checks passed (top sign-off 2, 8e442ac), and its routing, lvs, slack and electrical misses are listed in `signoff/pending` with their figures and causes (it also failed the clocks check, which the sixth pass passes).
A sixth pass, rebuilt from synthesis on the grouped egress buses with a repeated clock trunk and the top's scan chains kept to one tap's tree, meets timing at its global route (+5.3 ps setup, +9.7 ps hold, 633 hold buffers, no overflow) and routes in 5,601 s to 4 router faults, against 295 in the fourth pass; after the ECO stage's 135 swaps the flow's own extraction reads -11.2 ps of setup at SS and +1.4 ps of hold at FF, with 24 slew misses (top finish 3, fe817a8). A partial sign-off run on it reads setup -11.2 ps at SS on three endpoints, hold met, 24 slew misses, and passes the clocks check; routing, lvs and the rest have not been run (`runs/top_sixth_pass.rst`).
The RTL is frozen; the one change since the freeze groups the egress buses by spine half (004b6c5, design review DR-21).
Each figure below names its run in the run table (`runs/index.rst`) and the commit of that run; the run records in `runs/` tell the story of each pass.

| target | specification | measured | run, commit |
|---|---|---|---|
| SLVT cells | 0 in every netlist and GDS | 0 in both levels' final netlists and GDS, counted per level (top's own cell 32,528 RVT and 24,805 LVT; partition 29,284 RVT and 9,880 LVT) | `scripts/vt_mix.py` on top finish 2 (8e442ac) and partition sign-off 4 (673da62) |
| ingress throughput, uniform workload | at least 1.8 beats per cycle | 1.83 | bench `+test=workload`, CI at fe817a8 |
| row beat to SRAM write | at most 8 cycles | 7 | `make latency` (pytest in CI), fe817a8 |
| credit beat to first transport beat | at most 7 cycles | 7 | bench `+test=latency`, CI at fe817a8 |
| partition timing at 800 MHz | setup at SS and hold at FF met, 5% OCV | setup +9.8 ps, hold +4.3 ps (scan) | partition sign-off 4, 673da62 |
| top timing at 800 MHz | setup at SS and hold at FF met, 5% OCV | setup -19.1 ps (50 arbitration endpoints), hold -7.9 ps (15 scan shift paths); flat across both levels -19.3 ps and -8.4 ps. Sixth pass in sign-off: -11.2 ps (3 endpoints) and hold met | top sign-off 2, 8e442ac; top sign-off 3 (partial), fe817a8 |
| clock insertion and skew, both levels | at most 590 ps and 100 ps | 437.7 to 570.6 ps, skew 132.8 ps at SS (fails); 294.9 to 385.2 ps, skew 90.3 ps at FF. Sixth pass: sign-off's clocks check passes; flat clock not run | flat clock on top sign-off 2, 8e442ac; top sign-off 3 (partial), fe817a8 |
| static IR drop | 0.5% partition, 2.5% top | 0.195% partition; 0.77% VDD and 0.87% VSS at the top | partition sign-off 4, top sign-off 2 |
| DRC, LVS, routing | clean | partition clean; top 281 routing faults and 2 LVS shorts at the spine's centre. Sixth pass: the router leaves 4 faults, on M2 at x = 450 um; not judged by sign-off yet | partition sign-off 4, top sign-off 2; top detailed route 6, fe817a8 |
| partition utilization at start | 53% | 53.2% | partition placement, 5cf894d |
| cells | about 208,000 placed | 370,677 leaf cells in the flat final netlists of both levels (fourth pass); the sixth pass's top holds 55,683 at global route | flat timing on top sign-off 2, 8e442ac; top global route 7, fe817a8 |
| die area | at most 20,250 um² partition, 202,000 um² top | 20,202 um² and 201,957 um² (aspect 1.78) | partition sign-off 4, top sign-off 2 |
| mutants, coverage | 85% and 70% on control, 90% | 93.3% and 90%, 100% of lines and branches | `make check-top-bench`, 8301f59 |

## Tools

The project needs the installed sign-off command `signoff` (read `signoff help`); only its SIGNOFF PASS counts as signed off.
It also uses OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and rumur (Debian package) for `make model`.

## Use

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: locked limits, design and bench of both levels, mutants at the top, the model and own-check tests, the partition flow through placement and scan stitching with its checks, early sign-off of both levels, the floorplan and scan settings check, and the Vt mix of both netlists |
| `make signoff` | both levels from a clean checkout to GDS, the whole `signoff` run of each, and the project's own checks across the hierarchy (outside CI, several hours); `make -k signoff` goes on past a check that fails |
| `make part-place`, `make top-place` | the partition's and the top's flow through detailed placement (the top's reads the routed partition's views, so it routes the partition first) |
| `make part-gds`, `make part-signoff` | the partition's back end to GDS, and its whole sign-off run |
| `make top-gds`, `make top-signoff` | the top's back end to GDS against the routed partition's views (detailed route, then the ECO stage of threshold-voltage swaps on the routed database, then the finish), and its whole sign-off run |
| `make views` | the hand-off views of both levels in `build/views/` (see below) |
| `make flat-timing`, `make flat-clock` | timing, clock insertion and skew across both levels' final netlists and SPEF |
| `make part-scan-shift`, `make top-scan-shift` | scan shift simulation through every chain of the final netlists |
| `make model` | the two Murphi models (outside CI) |
| `make bench-long` | the bench runs too long for CI, `+test=saturation` by default (a bench build of about 20 minutes, then about 30 s); `BENCH_LONG_PATCH` applies a patch from `tests/cases/` to a copy of the RTL first |
| `make latency`, `make xcheck`, `make floorplan-check`, `make part-clock` | the project's other own checks |

CI runs `.ci/run`, which installs pytest and calls `make check`.
Build output goes to `build/`, which is best made a link to a folder under /var/cache.

## Hand-off views

Chip integration takes the block as `kedge_esp`, and the partition's views come with it because the top's netlist instantiates `kedge_part` eight times.
`make views` writes both sets, one folder a level under `build/views/`, from the level's final files (`build/NAME/final.odb`, `final.v`, `final.spef` and `final.gds`); `make views-kedge_part` and `make views-kedge_esp` build one level.
Each set holds the GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist, the SPEF, the SDC of each mode, the Vt mix of the netlist and of each level in the GDS, and a `MANIFEST` of sha256 sums.
How each view is written and what the chip team needs besides (clocks, port budgets, resets, scan, supplies) is in the Kedge-ESP integration notes, section "Hand-off views".
Every view is written under a temporary name and kept only when its check passes: each Liberty file must hold exactly the netlist's ports with their directions, the LEF every port as a pin with a shape and the die size of the database, each SDC must read on the netlist without a warning, and any SLVT cell or unreadable GDS fails the Vt mix.
`tests/test_views.py` and `tests/test_vt_mix_gds.py` show these checks failing on bad inputs.
A view is redone only when the content of one of its inputs changes, and `make views` first brings the final files up to date, which can start the flow.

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

The open sign-off items, each with its figure and cause, are the rows of `signoff/pending`; the run records give the detail.

- The top's detailed route has not ended clean: the sixth pass stops after 12 iterations with 4 faults between two nets of the port 0 egress bus, on M2 at x = 450 um (the fourth pass left 295, 273 of them in the spine's centre). The egress grouping took the centre cut from 1,773 to 976 nets, still above the 875 that the plan's spine holds at half of the tracks (`runs/top_sixth_pass.rst`).
- A detailed route of the top takes about 1.5 hours on 14 threads (three in the fourth pass) and does not take up where an earlier one stopped, so it must finish in one working session.
- The ECO stage on the routed top only swaps threshold voltages, which keeps every wire. Sizing and buffering after the route, with the changed nets routed again, is on trial (`flow/kedge_esp/eco_repair.tcl`, not in the flow).
- The router takes the clock trunk's nets onto M2 to M4 in places, though the block holds clock nets above the leaves to M5 to M7; why was not found. The repeated trunk keeps the partition pins within 9.7 ps on the router's estimate, but a change to the trunk at global route makes the router take its nets again on other layers, so the stage only reports the balance.
- The tree stage inserts about 5,300 hold buffers, about 4,400 of them on shift paths that meet hold but lie inside its 10 ps margin (`runs/top_sixth_pass.rst`).
- The top's port registers are clocked at a mean of 478.9 ps at SS (fourth pass), about 111 ps before the 590 ps that the query engine and transport balance to (Kedge-ESP integration notes, section "Clocks").
- The top's chains are cut two to a tap's stretch, so they differ in length (1,219 to 2,043 flops), and the new chains have not been through the scan shift simulation.
- `make flat-timing` and `make flat-clock` stop at the first mode and corner that fails; the others are run one at a time with `FLAT_MODES` and `FLAT_CORNERS`.
- The top's hand-off views come from the fourth pass, a layout with the router's faults and its timing misses; they have not been rebuilt from the sixth pass.
- The partition's worst hold path is a scan input at +4.3 ps (scan, FF), and timing across the hierarchy reads hold inside a block a few picoseconds worse than the block alone.
- Three mutant survivors are equivalent at the ports by written reasoning, not by proof, and the fourth (a timeout counter that wraps) is caught only by the long saturation run, `make bench-long`, which CI does not run (Kedge-ESP plan, section "Mutant survivors").
- The fakeram's Liberty view is typical only, so every SRAM timing and power figure is an estimate.
