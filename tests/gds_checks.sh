#!/bin/bash
# ============================================================================
# gds_checks.sh : the GDS XOR check fails on planted faults
# ============================================================================
# usage: tests/gds_checks.sh [WORK_DIR], from the project's root, after the
# base layout's GDS is written (build/flow/final.gds)

work=${1:-build/gds_checks}
source_gds=build/flow/final.gds
python=${PYTHON_EXE:-python3}
passed=0
failed=0

# The folder is emptied first, so it must not hold the project or the flow.
case "$(realpath -m "$work")/" in
    "$(realpath -m build/flow)"/*)
        echo "MISS: setup: $work lies inside build/flow, which the checks only read"
        exit 1 ;;
esac
case "$(realpath .)/" in
    "$(realpath -m "$work")"/*)
        echo "MISS: setup: $work holds the project"
        exit 1 ;;
esac
if [ ! -f "$source_gds" ]; then
    echo "MISS: setup: $source_gds is missing"
    exit 1
fi
if ! "$python" -c 'import klayout.db' 2> /dev/null; then
    echo "MISS: setup: $python has no klayout module"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# check NAME pass|fail PATTERN ARGUMENTS...
# The check must end as expected, print PATTERN and never end on a trace.
check() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    local began=$SECONDS status
    "$python" scripts/gds_xor.py "$@" > "$work/$name.log" 2>&1
    status=$?
    local took=$((SECONDS - began))
    if [ "$expect" = pass ] && [ $status -ne 0 ]; then
        echo "MISS: $name: the check failed (exit $status), see $work/$name.log"
    elif [ "$expect" = fail ] && [ $status -eq 0 ]; then
        echo "MISS: $name: the check passed"
    elif grep -q '^Traceback' "$work/$name.log"; then
        echo "MISS: $name: the check stopped on a trace"
    elif ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "MISS: $name: exit $status without '$pattern'"
    else
        echo "caught: $name ($expect, exit $status, $took s): $(grep -m1 -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
        return
    fi
    failed=$((failed + 1))
}

# ----------------------------------------------------------------------------
# Planted copies
# ----------------------------------------------------------------------------
# The flow can rewrite final.gds while the cases run, so they read a copy.
cp "$source_gds" "$work/start.gds"

# One check of the whole GDS takes over a minute, so all planted cases but
# one use the top cell clipped to 30 x 30 um at the west edge (x 0 to 30 um,
# y 105 to 135 um), for the start and the planted copies alike. The window
# holds about 4,800 placed cells, M4 pin labels and the M9 supply labels.
if ! "$python" - "$work" > "$work/plant.log" 2>&1 <<'EOF'
import sys

import klayout.db as db

work = sys.argv[1]
WINDOW = db.DBox(0, 105, 30, 135)
SITE_UM = 0.054
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def write(layout, top, name):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(f"{work}/{name}.gds", options)
    print(f"wrote {name}.gds")


def free_spot(layout, top, layers, size_um):
    """A box in the window that touches no shape on the layers."""
    used = db.Region()
    for layer in layers:
        used += db.Region(top.begin_shapes_rec(layout.layer(*layer)))
    box = db.DBox(0, 0, size_um, size_um)
    step = 0.5
    for row in range(1, 59):
        for column in range(1, 59):
            spot = box.moved(WINDOW.left + column * step, WINDOW.bottom + row * step).to_itype(layout.dbu)
            if used.interacting(db.Region(spot)).is_empty():
                return spot
    sys.exit(f"no free spot on {layers} in the window")


def logic_instances(top):
    """Placed standard cells that the window did not clip, fill and taps left out."""
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_" in name and "$" not in name and not name.startswith(PHYSICAL):
            yield instance


# window of the start
layout, full = load(f"{work}/start.gds")
clipped = layout.cell(layout.clip(full.cell_index(), WINDOW))
full.name = "xcc_full"
clipped.name = "xcc"
write(layout, clipped, "window")

# one M3 box in the top cell, in the window and in the whole GDS
layout, top = load(f"{work}/window.gds")
box = free_spot(layout, top, [(30, 0)], 0.2)
top.shapes(layout.layer(30, 0)).insert(box)
write(layout, top, "m3_added")
print(f"planted: M3 box {box.to_dtype(layout.dbu)}")

layout, top = load(f"{work}/start.gds")
top.shapes(layout.layer(30, 0)).insert(box)
write(layout, top, "m3_added_whole")

# one placed cell moved one site east
layout, top = load(f"{work}/window.gds")
instance = next(logic_instances(top))
print(f"planted: {instance.cell.name} at {instance.dcplx_trans} moved {SITE_UM} um east")
instance.transform(db.Trans(int(round(SITE_UM / layout.dbu)), 0))
write(layout, top, "cell_moved")

# one placed cell swapped for another of its size
layout, top = load(f"{work}/window.gds")
boundary = layout.layer(100, 0)
by_size = {}
for instance in logic_instances(top):
    by_size.setdefault(instance.cell.bbox(boundary), set()).add(instance.cell.name)
for instance in logic_instances(top):
    # Another function of the same threshold flavour comes first.
    function, flavour = instance.cell.name.split("_ASAP7_")
    others = sorted(by_size[instance.cell.bbox(boundary)] - {instance.cell.name},
                    key=lambda name: (name.split("_ASAP7_")[0] == function,
                                      name.split("_ASAP7_")[1] != flavour, name))
    if others:
        print(f"planted: {instance.cell.name} at {instance.dcplx_trans} placed as {others[0]}, "
              f"both {instance.cell.dbbox_per_layer(boundary).width():.3f} um wide")
        instance.cell_index = layout.cell(others[0]).cell_index()
        break
else:
    sys.exit("no two placed cells of one size in the window")
write(layout, top, "cell_swapped")

# one M4 pin label renamed
layout, top = load(f"{work}/window.gds")
labels = list(top.shapes(layout.layer(40, 2)).each())
if not labels:
    sys.exit("no M4 pin label in the window")
text = labels[0].text
print(f"planted: M4 label {text.string} renamed")
text.string = text.string + "_planted"
labels[0].text = text
write(layout, top, "m4_label_renamed")

# top cell under another name
layout, top = load(f"{work}/window.gds")
top.name = "xcc_other"
write(layout, top, "top_renamed")

# an unplaced cell with a gate shape
layout, top = load(f"{work}/window.gds")
spare = layout.create_cell("SPARE_PLANTED")
spare.shapes(layout.layer(7, 0)).insert(db.Box(0, 0, 72, 864))
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(f"{work}/gate_cell_added.gds", options)
print("wrote gate_cell_added.gds")

# a new via cell on M3, V3 and M4, placed once
layout, top = load(f"{work}/window.gds")
spot = free_spot(layout, top, [(30, 0), (35, 0), (40, 0)], 0.2)
via = layout.create_cell("VIA_VIA34_PLANTED")
via.shapes(layout.layer(30, 0)).insert(db.Box(-200, -200, 200, 200))
via.shapes(layout.layer(35, 0)).insert(db.Box(-72, -72, 72, 72))
via.shapes(layout.layer(40, 0)).insert(db.Box(-200, -200, 200, 200))
top.insert(db.CellInstArray(via.cell_index(), db.Trans(spot.center())))
write(layout, top, "via_cell_added")
EOF
then
    echo "MISS: setup: the planted copies could not be written, see $work/plant.log"
    exit 1
fi
grep '^planted:' "$work/plant.log"

# ----------------------------------------------------------------------------
# Whole GDS
# ----------------------------------------------------------------------------
check whole_same pass "^masks changed: none$" \
    "$work/start.gds" "$work/start.gds" --layers ""
check whole_m3_added_unnamed fail "FAILED (1 layers outside the named set differ: M3 30/0)" \
    "$work/start.gds" "$work/m3_added_whole.gds" --layers M2

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
metal_and_via=M1,M2,M3,M4,M5,M6,M7,M8,M9,V0,V1,V2,V3,V4,V5,V6,V7,V8,V9

check window_same pass "^masks changed: none$" \
    "$work/window.gds" "$work/window.gds" --layers M2
check m3_added_named pass "^masks changed: M3 30/0$" \
    "$work/window.gds" "$work/m3_added.gds" --layers M3
check m3_added_unnamed fail "FAILED (1 layers outside the named set differ: M3 30/0)" \
    "$work/window.gds" "$work/m3_added.gds" --layers M2
check cell_moved fail "FAILED ([0-9]* layers outside the named set differ: .*BOUNDARY 100/0" \
    "$work/window.gds" "$work/cell_moved.gds" --layers $metal_and_via
check cell_swapped fail "FAILED ([0-9]* layers outside the named set differ: " \
    "$work/window.gds" "$work/cell_swapped.gds" --layers $metal_and_via
check m4_label_unnamed fail "FAILED (1 layers outside the named set differ: M4.LABEL 40/2)" \
    "$work/window.gds" "$work/m4_label_renamed.gds" --layers M2,M3
check m4_label_named pass "^masks changed: M4.LABEL 40/2$" \
    "$work/window.gds" "$work/m4_label_renamed.gds" --layers M4
check top_renamed fail "FAILED (top cells differ: xcc" \
    "$work/window.gds" "$work/top_renamed.gds" --layers M2
check gate_cell_added fail "cell SPARE_PLANTED only in the new file on GATE 7/0: base" \
    "$work/window.gds" "$work/gate_cell_added.gds" --layers $metal_and_via --top xcc
check via_cell_added pass "^masks changed: M3 30/0, V3 35/0, M4 40/0$" \
    "$work/window.gds" "$work/via_cell_added.gds" --layers M3,V3,M4
check via_cell_unnamed fail "cell VIA_VIA34_PLANTED only in the new file on .*: base" \
    "$work/window.gds" "$work/via_cell_added.gds" --layers M3,M4
check unknown_layer fail "FAILED (--layers names M10, which is not in the layer map)" \
    "$work/window.gds" "$work/window.gds" --layers M2,M10
check missing_file fail "FAILED ($work/absent.gds: no such file)" \
    "$work/window.gds" "$work/absent.gds" --layers M2
head -c 100000 "$work/window.gds" > "$work/truncated.gds"
check truncated_file fail "FAILED ($work/truncated.gds: unreadable" \
    "$work/window.gds" "$work/truncated.gds" --layers M2

echo "gds_checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
