#!/usr/bin/env bash
# Runs a command of the layout flow in one fixed environment: the settings below and the flow's
# own variables, which the stage scripts read, and nothing else of the caller's. OpenROAD's layouts
# follow the contents of the environment that it runs in (with HOME changed alone, the
# partition's clock tree stage mirrored other cells: runs/release_attempt.rst), so a stage run
# through this gives the same database whoever calls it.
# Synthesis runs in ORFS's make in the caller's environment; its netlists were seen equal across
# environments (runs/release_attempt.rst).
# Usage: scripts/fixed_env.sh COMMAND [ARGUMENT...]
set -euo pipefail

# The flow's own variables, passed on where the caller sets them
names=(
    BAD_DB CHECK_DB CLOCK_CORNER CLOCK_DB CLOCK_LIMIT_PS CLOCK_REPORT ECO_DRY
    FLAT_CORNER FLAT_MODE FLAT_PART FLAT_PART_DIR FLAT_REPORT FLAT_SDC_DIR FLAT_TOP FLAT_TOP_DIR
    FLOORPLAN_DB FLOW_HOME GOOD_DB PAD_DB PAD_OUT PART_DB PART_DIR PART_SPEF PART_VIEWS
    PORT_CORNER PORT_DB PORT_MODE PORT_REPORT PORT_SPEF PORT_TOP_DIR PORT_VIEWS TECH_DIR TOP_DIR
    VIEW_BLOCKS VIEW_CHECK_SDC VIEW_CORNER VIEW_DESIGN VIEW_DIR VIEW_NETLIST VIEW_PYTHON VIEW_SDC
    VIEW_SOURCE QT_QPA_PLATFORM XDG_RUNTIME_DIR
)

settings=(HOME=/nonexistent PATH=/usr/local/bin:/usr/bin:/bin LC_ALL=C.UTF-8)
for name in "${names[@]}"; do
    if [[ -v $name ]]; then settings+=("$name=${!name}"); fi
done
[[ $# -gt 0 ]] || { echo "fixed_env.sh: no command" >&2; exit 2; }
exec env -i "${settings[@]}" "$@"
