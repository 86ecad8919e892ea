"""The mend of the detailed router's faults (flow/kedge_esp/eco_mend_steps.tcl) on two small routed
layouts of tests/cases/mend_small.v: a roomy one without faults, to which each case adds a written
fault report, and a crowded one routed for one iteration, whose own router faults the mend
takes. The mend must move a cell at a fault, put a cell back where the placer finds it no site,
route again the nets of a fault with no cell near, carry a fault that names no signal net, and
stop on a report that it cannot read or on a net that the database does not hold."""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
NETLIST = ROOT / "tests/cases/mend_small.v"

HEAD = (
    "source flow/common/session.tcl\n"
    "set_thread_count 2\n"
    "foreach lef $tech_lefs { read_lef $lef }\n"
    "read_libraries SS\n")

# Both layouts in one session each: floorplan, pins, cells in a row, legal placement, routes
LAYOUT = (
    "read_verilog {netlist}\n"
    "link_design mend_small\n"
    "initialize_floorplan -site $tech_site -die_area {{{die}}} -core_area {{{core}}}\n"
    "source $tech_tracks\n"
    "place_pins -hor_layers M4 -ver_layers M5\n"
    "set block [ord::get_db_block]\n"
    "set x {x}\n"
    "foreach inst [$block getInsts] {{\n"
    "    $inst setLocation $x 1620\n"
    "    $inst setPlacementStatus PLACED\n"
    "    incr x {step}\n"
    "}}\n"
    "detailed_placement\n"
    "check_placement\n"
    "set_routing_layers -signal {layers}\n"
    "global_route\n"
    "detailed_route -output_drc {report} -save_guide_updates -droute_end_iter {iterations}\n"
    "write_db {database}\n")

# A case: the layout, the mend's procedures, the faults of a report, and one mend of up to three rounds
MEND = (
    "read_db {database}\n"
    "set_routing_layers -signal {layers}\n"
    "{extra}"
    "source flow/kedge_esp/eco_route.tcl\n"
    "source flow/kedge_esp/eco_mend_steps.tcl\n"
    "set block [ord::get_db_block]\n"
    "set faults [read_router_violations {report}]\n"
    "puts \"FAULTS [llength $faults]\"\n"
    "set left [mend_faults $faults [$block getDbUnitsPerMicron] {folder}/mend_drc.rpt 12 3]\n"
    "puts \"LEFT [llength $left]\"\n"
    "puts \"UNROUTED [llength [unrouted_nets]]\"\n"
    "puts \"ROUTED [design_is_routed]\"\n")


def run_openroad(tech_dir, folder, lines):
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "session.tcl"
    script.write_text(HEAD + lines)
    environment = dict(os.environ, TECH_DIR=str(tech_dir))
    command = ["openroad", "-exit", "-no_init", "-threads", "2", str(script)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=900)


@pytest.fixture(scope="module")
def layouts(tech_dir, tmp_path_factory):
    folder = tmp_path_factory.mktemp("mend_layouts")
    made = {}
    # The crowded layout is routed below its M5 pins, so that the router leaves faults at them; its
    # mend routes in M2 to M5, as every stage of the top routes in the layers of its pins.
    for name, die, core, x, step, layers, iterations, mend_layers in [
        ("roomy", "0 0 12 12", "1.08 1.08 10.92 10.92", 1500, 800, "M2-M7", 4, "M2-M7"),
        ("crowded", "0 0 5 5", "0.54 0.54 4.46 4.46", 600, 300, "M2-M4", 1, "M2-M5"),
    ]:
        database = folder / f"{name}.odb"
        report = folder / f"{name}_drc.rpt"
        result = run_openroad(tech_dir, folder / name, LAYOUT.format(
            netlist=NETLIST, die=die, core=core, x=x, step=step, layers=layers, report=report,
            iterations=iterations, database=database))
        assert result.returncode == 0 and database.exists(), result.stdout[-3000:] + result.stderr[-3000:]
        made[name] = (database, report, mend_layers)
    assert made["roomy"][1].read_text().strip() == "", "the roomy layout was meant to route without faults"
    return made


def fault(sources, box, layer="M2", kind="Short"):
    return f"violation type: {kind}\n\tsrcs: {sources}\n\tbbox = ({box[0]:.4f}, {box[1]:.4f}) - ({box[2]:.4f}, {box[3]:.4f}) on Layer {layer}\n"


def pin_box(tech_dir, tmp_path, database, layers, inst, pin):
    """The box of a cell pin, in microns, from the layout itself."""
    result = run_openroad(tech_dir, tmp_path / "box",
        f"read_db {database}\n"
        f"set box [[[[ord::get_db_block] findInst {inst}] findITerm {pin}] getBBox]\n"
        "set dbu [[ord::get_db_block] getDbUnitsPerMicron]\n"
        "puts \"BOX [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
        " [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]\"\n")
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    line = next(line for line in result.stdout.splitlines() if line.startswith("BOX "))
    return [float(value) for value in line.split()[1:]]


def mend(tech_dir, folder, layout, report_text=None, extra=""):
    database, report, layers = layout
    if report_text is not None:
        folder.mkdir(parents=True, exist_ok=True)
        report = folder / "route_drc.rpt"
        report.write_text(report_text)
    result = run_openroad(tech_dir, folder, MEND.format(database=database, layers=layers, report=report, folder=folder, extra=extra))
    figures = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in {"FAULTS", "LEFT", "UNROUTED", "ROUTED"}:
            figures[words[0]] = int(words[1])
    return result, figures


def test_fault_at_a_pin_moves_the_cell_and_routes_its_net_again(tech_dir, tmp_path, layouts):
    box = pin_box(tech_dir, tmp_path, layouts["roomy"][0], layouts["roomy"][2], "i2", "A")
    result, figures = mend(tech_dir, tmp_path / "case", layouts["roomy"], fault("net:n3", box, layer="M1"))
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-3000:]
    assert figures == {"FAULTS": 1, "LEFT": 0, "UNROUTED": 0, "ROUTED": 1}, output[-3000:]
    assert "eco mend: moving i2 " in output and "eco mend: i2 now at" in output
    assert "1 cells moved" in output and "(n3 n4)" in output


def test_fault_with_no_cell_near_routes_its_net_again(tech_dir, tmp_path, layouts):
    # A short far from every cell of its nets: no cell is moved, and both nets are routed again.
    result, figures = mend(tech_dir, tmp_path / "case", layouts["roomy"], fault("net:n4 net:clk", (9.0, 10.0, 9.1, 10.1)))
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-3000:]
    assert figures == {"FAULTS": 1, "LEFT": 0, "UNROUTED": 0, "ROUTED": 1}, output[-3000:]
    assert "0 cells moved" in output and "(clk n4)" in output
    assert "eco mend: moving" not in output


def test_fault_of_a_supply_net_alone_is_carried(tech_dir, tmp_path, layouts):
    supply = ("set supply [odb::dbNet_create [ord::get_db_block] VDD]\n"
              "$supply setSigType POWER\n"
              "$supply setSpecial\n")
    result, figures = mend(tech_dir, tmp_path / "case", layouts["roomy"], fault("net:VDD", (5.0, 5.0, 5.1, 5.1), layer="M3"),
                           extra=supply)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-3000:]
    assert figures == {"FAULTS": 1, "LEFT": 1, "UNROUTED": 0, "ROUTED": 1}, output[-3000:]
    assert "1 faults name no signal net" in output and "no signal net to route again" in output
    assert "cells moved" not in output and "nets to route" not in output


def test_a_supply_fault_beside_a_mended_one_is_still_counted(tech_dir, tmp_path, layouts):
    box = pin_box(tech_dir, tmp_path, layouts["roomy"][0], layouts["roomy"][2], "i2", "A")
    supply = ("set supply [odb::dbNet_create [ord::get_db_block] VDD]\n"
              "$supply setSigType POWER\n"
              "$supply setSpecial\n")
    text = fault("net:n3", box, layer="M1") + fault("net:VDD", (5.0, 5.0, 5.1, 5.1), layer="M3")
    result, figures = mend(tech_dir, tmp_path / "case", layouts["roomy"], text, extra=supply)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-3000:]
    assert figures == {"FAULTS": 2, "LEFT": 1, "UNROUTED": 0, "ROUTED": 1}, output[-3000:]
    assert "eco mend: i2 now at" in output and "1 faults name no signal net" in output


def test_the_router_s_own_faults_are_mended(tech_dir, tmp_path, layouts):
    database, report, layers = layouts["crowded"]
    assert "violation type:" in report.read_text(), "the crowded layout was meant to leave router faults"
    result, figures = mend(tech_dir, tmp_path / "case", layouts["crowded"])
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-3000:]
    assert figures["FAULTS"] >= 1 and figures["LEFT"] == 0, output[-3000:]
    assert figures["UNROUTED"] == 0 and figures["ROUTED"] == 1


def test_a_cell_that_the_placer_cannot_move_is_put_back_and_its_net_routed_again(tech_dir, tmp_path, layouts):
    box = pin_box(tech_dir, tmp_path, layouts["roomy"][0], layouts["roomy"][2], "i2", "A")
    # Placement blockages over every free site of every row leave the placer no site for the cell.
    blocked = (
        "set block [ord::get_db_block]\n"
        "foreach row [$block getRows] {\n"
        "    set r [$row getBBox]\n"
        "    set spans {}\n"
        "    foreach inst [$block getInsts] {\n"
        "        set b [$inst getBBox]\n"
        "        if {[$b yMax] <= [$r yMin] || [$b yMin] >= [$r yMax]} continue\n"
        "        lappend spans [list [$b xMin] [$b xMax]]\n"
        "    }\n"
        "    set x [$r xMin]\n"
        "    foreach span [lsort -integer -index 0 $spans] {\n"
        "        if {[lindex $span 0] > $x} { odb::dbBlockage_create $block $x [$r yMin] [lindex $span 0] [$r yMax] }\n"
        "        set x [expr {max($x, [lindex $span 1])}]\n"
        "    }\n"
        "    if {$x < [$r xMax]} { odb::dbBlockage_create $block $x [$r yMin] [$r xMax] [$r yMax] }\n"
        "}\n")
    result, figures = mend(tech_dir, tmp_path / "case", layouts["roomy"], fault("net:n3", box, layer="M1"), extra=blocked)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-3000:]
    assert "the placer found no new sites (DPL-0036)" in output, output[-3000:]
    assert "eco mend: i2 now at" not in output
    assert "0 cells moved" in output and "(n3)" in output
    assert figures == {"FAULTS": 1, "LEFT": 0, "UNROUTED": 0, "ROUTED": 1}, output[-3000:]


def test_two_rounds_in_one_session(tech_dir, tmp_path, layouts):
    # mend_faults runs a second round only when the first leaves faults, which no small layout
    # here does; the second round's incremental global and detailed route are run directly.
    database, report, layers = layouts["roomy"]
    folder = tmp_path / "case"
    folder.mkdir()
    (folder / "first.rpt").write_text(fault("net:n4 net:clk", (9.0, 10.0, 9.1, 10.1)))
    (folder / "second.rpt").write_text(fault("net:n2", (5.0, 5.0, 5.1, 5.1)))
    result = run_openroad(tech_dir, folder,
        f"read_db {database}\n"
        f"set_routing_layers -signal {layers}\n"
        "source flow/kedge_esp/eco_route.tcl\n"
        "source flow/kedge_esp/eco_mend_steps.tcl\n"
        "set reach [[ord::get_db_block] getDbUnitsPerMicron]\n"
        f"set first [mend_round [read_router_violations {folder}/first.rpt] $reach {folder}/round-1 12]\n"
        f"set second [mend_round [read_router_violations {folder}/second.rpt] $reach {folder}/round-2 12]\n"
        "puts \"ROUNDS [llength $first] [llength $second] [llength [unrouted_nets]] [design_is_routed]\"\n")
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-3000:]
    assert "ROUNDS 0 0 0 1" in output, output[-3000:]
    assert "(clk n4)" in output and "(n2)" in output


def test_a_net_that_the_database_does_not_hold_stops_the_mend(tech_dir, tmp_path, layouts):
    result, figures = mend(tech_dir, tmp_path / "case", layouts["roomy"], fault("net:no_such_net", (5.0, 5.0, 5.1, 5.1)))
    assert result.returncode != 0
    assert "LEFT" not in figures
    assert "fault names net no_such_net, which the database does not hold" in result.stdout + result.stderr


def test_a_report_line_that_is_not_read_stops_the_mend(tech_dir, tmp_path, layouts):
    text = fault("net:n3", (5.0, 5.0, 5.1, 5.1)) + "violation type: Short\n\tsrcs: net:n4\n"
    result, figures = mend(tech_dir, tmp_path / "case", layouts["roomy"], text)
    assert result.returncode != 0
    assert "FAULTS" not in figures
    assert "2 violations, 1 read" in result.stdout + result.stderr
