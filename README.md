# Kedge-ESP

Kedge-ESP is the exchange sender packer of a 200G query-offload SmartNIC.
It takes rows from two AXI4-Stream ports of the query engine, hashes each row's 64-bit key to one of 96 destinations, packs the rows into 512-byte pages, and sends each sealed page to transport as a frame with a header and a CRC-32C trailer once its destination holds a credit.
It is built in ASAP7 from RVT and LVT cells only, at 800 MHz, as one top level (`kedge_esp`, 599.8 x 336.7 um) holding eight copies of one hardened partition (`kedge_part`, 140 x 144.3 um, four 256x128 SRAM banks each, 32 in all).

![routed top, present layout from a clean checkout: eight partitions around the spine](runs/kedge_esp_routed_fixed_env.png)

## Status

**Release 1.0** is declared on commit 4d97025, and both levels were signed off there under that commit's locked limits and port budgets (`runs/release_attempt.rst`, fourth run).
Main is not signed off at the top since then, because of one open check.
`make -j2 signoff` from a clean clone of main builds both levels, runs every OpenROAD step in one fixed environment (`scripts/fixed_env.sh`), and ends with the whole sign-off run of each level and the checks across both (top sign-off 11 at 56d7e70; `runs/clean_checkout.rst`):

- The partition's run ends SIGNOFF PASS with 28 checks and record 16 of 16, with release 1.0's figures: setup +9.8 ps, hold +4.3 ps (scan), IR 0.195% (partition sign-off 10). Its clock tree stage gives release 1.0's database (13,595 mirrored cells) whether the caller's `HOME` is /root or an empty folder.
- The top's run ends SIGNOFF OPEN: every check passes but the size check, which stands open in `signoff/pending`. The locked limits plan the hand-off sheet's 16,000 cells for the top's own logic and 24,000 for the partition. The top's size check fails with 43,655 cells, buffers and ties aside, against its bar of 24,000: its eight slot FIFOs alone take 25,480 of its 47,210 synthesized cells, and the sheet's estimate leaves them out. The partition passes (28,360 cells against 36,000).
- Every timing check of the top passes: setup +0.8 ps at SS, hold +2.7 ps at FF and output hold +16.6 ps at FF (`row0_tready`); on its extraction `scripts/port_timing.tcl` reads the worst input at +31.3 ps of setup at SS (rows). Across both levels `make flat-timing` reads setup +0.2 ps and hold +2.4 ps.
- The functional SDC counts the port budgets from the neighbours' port registers, clocked at 590 ps at SS, instead of from the block's own mean arrival (`runs/top_port_budgets.rst`). The flow of 4766ba4, rebuilt to the top's global route, fails these budgets there (row and credit inputs at SS, transport and `rowN_tready` outputs' hold).
- The mend stage clears what router faults it can in up to three rounds and leaves the rest in the layout for sign-off to judge; on this top it cleared the route's 9 faults in one round, and `tests/test_eco_mend.py` shows its cases on small routed layouts.

The RTL is frozen; the one change since the freeze groups the egress buses by spine half (004b6c5, design review DR-21).
Each figure below names its run in the run table (`runs/index.rst`); the run records in `runs/` tell the story of each pass.
The rows of release 1.0 hold under the constraints and limits of 4d97025 only.

| target | specification | measured | run, commit |
|---|---|---|---|
| SLVT cells | 0 in every netlist and GDS | 0 in both levels' final netlists and GDS, counted per level (top's own cell 32,460 RVT and 25,032 LVT; partition 29,284 RVT and 9,880 LVT) | `make views` at 56d7e70 |
| ingress throughput, uniform workload | at least 1.8 beats per cycle | 1.83 | bench `+test=workload`, CI at fe817a8 |
| row beat to SRAM write | at most 8 cycles | 7 | `make latency` (pytest in CI), fe817a8 |
| credit beat to first transport beat | at most 7 cycles | 7 | bench `+test=latency`, CI at fe817a8 |
| partition timing at 800 MHz | setup at SS and hold at FF met, 5% OCV | setup +9.8 ps, hold +4.3 ps (scan), as in release 1.0 | partition sign-off 10, 329cd69, run again by make at 56d7e70; release part 4, 4d97025 |
| top timing at 800 MHz | setup at SS and hold at FF met, 5% OCV | setup +0.8 ps, hold +2.7 ps (func and scan), flat across both levels +0.2 ps and +2.4 ps; in release 1.0, against the block's own clock, setup +2.5 ps, hold +4.7 ps | top sign-off 11 and its `make flat-timing`, 56d7e70; release top 4, 4d97025 |
| port budgets | 560 ps (rows), 625 ps (credits) and 500 ps (transport) outside the block, counted from the neighbours' port registers at 590 ps at SS | met at SS, TT and FF: worst input +31.3 ps of setup at SS (rows), worst output +16.6 ps of hold at FF (`row0_tready`); missed by the flow of 4766ba4 at its global route (inputs' setup -30.0 ps at SS, outputs' hold -80.1 ps at SS and -59.4 ps at FF, placement estimate) | top sign-off 11 and `scripts/port_timing.tcl` on its extraction, 56d7e70; top global route 8, 4766ba4 |
| top's own logic | at most 24,000 cells, 1.5 times the planned 16,000, buffers and ties aside | 43,655 (47,210 synthesized): open | `signoff run --only size` on `make top-synth`, da015d4 |
| clock insertion and skew, both levels | at most 590 ps and 100 ps | 422.6 to 512.2 ps, skew 89.6 ps at SS; 270.9 to 339.4 ps, skew 68.5 ps at FF | `make flat-clock` on top sign-off 11 and partition sign-off 10, 56d7e70 |
| static IR drop | 0.5% partition, 2.5% top | 0.195% partition; 0.885% VDD and 0.917% VSS at the top | partition sign-off 10 (329cd69) and top sign-off 11 (56d7e70) |
| DRC, LVS, routing | clean | clean at both levels (the deck on 42 of the partition's 210 windows and 408 of the top's 2,040) | partition sign-off 10 (329cd69) and top sign-off 11 (56d7e70) |
| partition utilization at start | 53% | 53.2% | partition placement, 5cf894d |
| cells | about 208,000 placed | 370,836 leaf cells in the flat final netlists of both levels | `make flat-timing` at 56d7e70 |
| die area | at most 20,250 um² partition, 202,000 um² top | 20,202 um² and 201,957 um² (aspect 1.78) | partition sign-off 10 (329cd69) and top sign-off 11 (56d7e70) |
| mutants, coverage | 85% and 70% on control, 90% | top 93.3% and 90%, partition 90% and 100%, 100% of lines and branches; survivors proven equivalent at the partition's ports under the interface's rules (part 14, 15, 16, esp 14, 22, 100) or caught only by `make bench-long` (esp 106) (Kedge-ESP plan, section "Mutant survivors") | top sign-off 11 and partition sign-off 10, `make prove-mutants` at f084b3c |

## Tools

The project needs the installed sign-off command `signoff` (read `signoff help`); only its SIGNOFF PASS counts as signed off.
It also uses OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, SymbiYosys with yices and ABC (part of Yosys) for the mutant proofs, and rumur (Debian package) for `make model`.

## Use

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: locked limits, design and bench of both levels, mutants at the top, the model and own-check tests, the partition flow through placement and scan stitching with its checks, early sign-off of both levels, the floorplan and scan settings check, and the Vt mix of both netlists |
| `make signoff` | both levels from a clean checkout to GDS, every OpenROAD run in one fixed environment (`scripts/fixed_env.sh`), the whole `signoff` run of each, and the project's own checks across the hierarchy (outside CI, several hours); `make -j2 signoff` overlaps the two levels' stages; `RECORD=--record` renews `runs/signoff.csv` from the two sign-off runs, and `RECORD=--release` applies the release bars, which compare the figures with that record |
| `make part-place`, `make top-place` | the partition's and the top's flow through detailed placement (the top's reads the routed partition's views, so it routes the partition first) |
| `make part-gds`, `make part-signoff` | the partition's back end to GDS, and its whole sign-off run |
| `make top-gds`, `make top-signoff` | the top's back end to GDS against the routed partition's views (detailed route, the ECO stage of threshold-voltage swaps on the routed database, the mend of the router's last faults, the drive ECO of clones, repeaters and larger drivers that it finds on the mended route, with a route of the changed nets, the clock gate ECO, which swaps the clock gates of registers still short of setup for their RVT twins without moving a wire, then the finish), and its whole sign-off run; `DRIVE_ECO=eco_drive` at 4d97025 runs the drive ECO of release 1.0, which names that layout's cells |
| `make views` | the hand-off views of both levels in `build/views/` (see below) |
| `make flat-timing`, `make flat-clock` | timing, clock insertion and skew across both levels' final netlists and SPEF |
| `make part-scan-shift`, `make top-scan-shift` | scan shift simulation through every chain of the final netlists |
| `make model` | the two Murphi models (outside CI) |
| `make prove-mutants` | the formal miters of the mutant survivors (outside CI, up to an hour a proof; `FORMAL_PROOFS` picks some) |
| `make bench-long` | the bench runs too long for CI, `+test=saturation` by default (a bench build of about 20 minutes, then about 30 s); `BENCH_LONG_PATCH` applies a patch from `tests/cases/` to a copy of the RTL first |
| `make bench-spine` | the bench runs of the design file with a checker of the spine's side of the partition interface bound to every partition (outside CI and sign-off, whose bench may not bind into the design; a build of about 30 minutes) |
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
The top's functional SDC keeps the neighbours' offsets in its hand-off copy as two numbers; `tests/test_sdc_offsets.py` runs the SDC's rule for the offsets on stand-in mean arrivals and the substitution on the SDC's text, and shows each failing on a bad input (an unknown corner, no block or two).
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

One sign-off item of the top is open, the size check (`signoff/pending`, section "Status"); the run records give the detail of what follows.

- The test ports' nets run 146 um up a channel without rows, so their slew follows their coupling to the wires beside them. The drive ECO gives all 83 of them 2.5 times the usual spacing; with one net spaced, the next route pushed another to 365.7 ps (`runs/top_drive_eco.rst`). The worst slew of the top in top sign-off 11 is 307.9 ps against 320 ps, at `u_tx0/_1765_/A1`.
- The drive ECO stage finds its edits by rule (`flow/kedge_esp/eco_drive_found.tcl`). On the present top its setup rule put a repeater on the net of three arbiter credit counters for a path at +2.3 ps, and that path fell to -9.3 ps (top drive ECO 6); the clock gate ECO after it mended the path to +0.8 ps. `flow/kedge_esp/eco_drive.tcl`, the drive ECO of release 1.0, names that layout's cells and runs only at 4d97025 (`DRIVE_ECO=eco_drive`). `flow/kedge_esp/eco_repair.tcl`, the sizing and buffering ECO of the trials in `runs/top_eco_repair_trial.rst`, is in no make target and no stage reads its database.
- The clock gate ECO (`flow/kedge_esp/eco_skew.tcl`) kept all 43 swaps that it tried on the present top (top clock gate ECO 2), so its undo of a swap that costs setup or hold has not acted on a layout, and no test shows it; `tests/test_eco_checks.py` shows only its guard, that no cell but a clock gate changed, failing on another swap. Each swap clocks 8 counter registers later: the worst hold of the top, +2.7 ps at FF, is a scan input of one of them.
- The ECO stage's hold swaps (`flow/kedge_esp/eco.tcl`) keep a driver only while its own setup slack stays above 30 ps, but the script scales that slack to ps twice, so the floor acts as 0 ps; the round's undo on the worst setup slack still holds. On the present top the stage swapped 2 cells to RVT for hold (top ECO 5), and the setup slack of their own paths after the swaps was not read, so whether the fault acted there is not known.
- The flow's stages take the neighbours' offsets from the plan's mean arrival (415, 318 and 264 ps at SS, TT and FF), not from the layout at hand, because their estimated wires put the measured mean far from the extracted one (`runs/top_port_budgets.rst`). Where the built tree's mean differs, the flow over- or under-constrains the inputs and the outputs' hold by the difference, and only sign-off, which measures it, times them exactly. A flow session with both corners gives the outputs' hold the FF offset (111 ps) at SS too, where sign-off applies 175 ps.
- The router's last faults sat where cells are placed under the grid's via columns (the M7 straps' stacks land on M3 at every rail). The mend stage moves such cells after the route; the floorplan does not yet keep cells out from under the columns.
- On a routed top the mend stage has run one round (top mend 3, 9 faults to 0); more than one round has run only on the small layouts of `tests/test_eco_mend.py`. No test shows the placer succeeding but leaving a cell in place. Faults that the mend cannot clear stay in the layout for sign-off to judge, and a round that leaves more faults than it was given is kept, not undone (`runs/clean_checkout.rst`).
- A detailed route of the top takes about 1.3 to 1.5 hours, and any incremental route after it spends 35 to 120 minutes, however few nets are open (the mend 37 minutes and the drive ECO 46 minutes in the make of top sign-off 11). The whole `make -j2 signoff` from an empty build folder took 9.1 hours of make time, more than one working session here, so the release run was stopped once and resumed by the same command (`runs/release_attempt.rst`).
- The flow repeats bit for bit in the same environment, with or without address-space layout randomisation and at any checkout path tried, but OpenROAD's result follows the contents of its environment: with `HOME` changed alone, the partition's clock tree stage mirrored other cells (`runs/release_attempt.rst`), and the same environment gave the same tree on two machines (`runs/clean_checkout.rst`). Every OpenROAD run of the flow now goes through one fixed environment (`scripts/fixed_env.sh`), which gave the same tree for two callers' environments and the tree of release 1.0. The wrapper passes on only the variables that the flow's scripts read; `tests/test_fixed_env.py` fails when a Tcl file under `flow/` or `scripts/` reads a variable as `env(NAME)` that the wrapper does not list, and a read in another form is not found. Synthesis runs in ORFS's make in the caller's environment, and its netlists were the same in every environment tried. Both present layouts were built so, from a clean clone of main (`runs/clean_checkout.rst`). The drive ECO that finds its edits by rule, now the stage's default, derived nearly the same edits on release 1.0's mended route, and a run by hand on 6 threads routed them with no fault and read setup +3.9 ps and hold +4.7 ps on its own extraction; no sign-off has been run on it (`runs/top_drive_eco.rst`).
- The mend stage's database in the signed-off pass came from a trial run of the committed commands in a folder of its own; the release run then ran every stage by make, with the same figures (`runs/release_attempt.rst`).
- The egress grouping took the spine's centre cut from 1,773 to 976 nets, still above the 875 that the plan's spine holds at half of the tracks (`runs/top_sixth_pass.rst`).
- The router takes the clock trunk's nets onto M2 to M4 in places, though the block holds clock nets above the leaves to M5 to M7; why was not found.
- The tree stage inserts about 5,300 hold buffers, about 4,400 of them on shift paths that meet hold but lie inside its 10 ps margin (`runs/top_sixth_pass.rst`).
- `make flat-timing` and `make flat-clock` stop at the first mode and corner that fails; the others are run one at a time with `FLAT_MODES` and `FLAT_CORNERS`.
- Margins are thin: the partition's worst hold path is a scan input at +4.3 ps (partition sign-off 10), the top's +2.7 ps at FF (top sign-off 11), and flat timing across the hierarchy reads +2.4 ps on the same path; setup at SS is met by 0.8 ps at the top and by 0.2 ps flat, on the path of `u_arbiter/g_credit[6].count[4]` (`make flat-timing` at 56d7e70).
- The mutant proofs rest on the spine keeping the partition's side of the interface (lane rows, grants, slot credits and ticks). `spine_rules` proves that `kedge_esp` keeps it at all eight partitions, with the partitions cut out, and `part_outputs` proves the four rules of the partition's outputs that it assumes, taking the bound on a sealed list's length from `desc_written` by a written step. The spine's proof takes the `ref_clk` toggle to change at most once in 8 core cycles and to be sampled cleanly. With a prescaler of 0, a toggle change that the synchroniser resolves a cycle late, or a `ref_clk` reset shortly after a change, can give two ticks 7 cycles apart, which the tick rule forbids. Joining the spine's proof with the partition's, and the table proofs with `outputs_part`, are short written steps. The `seal_queue` trials reach partition mutant 102's state only at fixed delays that follow the seal pipeline's latency; part 22 is caught by the bench with 2 cycles to spare, and esp 106 only by `make bench-long`, which CI does not run (Kedge-ESP plan, section "Mutant survivors").
- The fakeram's Liberty view is typical only, so every SRAM timing and power figure is an estimate.
