#!/bin/bash
set -euo pipefail

for name in EQ_DIR EQ_TOP EQ_CLOCKS EQ_FILES EQ_NETLIST EQ_STAGES EQ_LIBS EQ_SCAN EQ_THREADS EQ_WALL_S GATESYN EQCHECK; do
    if [ -z "${!name:-}" ]; then
        echo "error: $name is not set" >&2
        exit 2
    fi
done
for path in $EQ_FILES $EQ_NETLIST $EQ_LIBS; do
    if [ ! -f "$path" ]; then
        echo "error: $path is missing" >&2
        exit 2
    fi
done
if [ ! -f "$EQ_STAGES/ladder.txt" ]; then
    echo "error: $EQ_STAGES holds no stages of the synthesis run" >&2
    exit 2
fi

case "$EQ_DIR" in
    build/?*) ;;
    *) echo "error: EQ_DIR must lie below build/" >&2; exit 2 ;;
esac

template=$(dirname "$0")/job.yaml
sources=$(readlink -f .)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$EQ_DIR"
mkdir -p "$EQ_DIR"
run=$(readlink -f "$EQ_DIR")
mkdir -p "$run/in"
set -- $EQ_LIBS
cp "$1" "$run/in/cells.lib"
cp "$2" "$run/in/macros.lib"
cp -r "$EQ_STAGES" "$run/in/stages"

# reference from the RTL; with scan in the netlist its outputs and enable are left out
remove=()
constants=""
if [ "$EQ_SCAN" = 1 ]; then
    remove=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
    python3 "$sources/scripts/remove_ports.py" --top "$EQ_TOP" --port scan_out "$EQ_NETLIST" "$run/in/net.v"
else
    cp "$EQ_NETLIST" "$run/in/net.v"
fi
parameters=()
if [ -n "${EQ_LANES:-}" ]; then
    parameters=(-G "REFINE_LANES=$EQ_LANES")
fi
files=()
for path in $EQ_FILES; do
    files+=("$sources/$path")
done
(cd "$run" && "$GATESYN" ref --top "$EQ_TOP" --lib in/cells.lib --lib in/macros.lib "${parameters[@]}" \
    "${remove[@]}" --findings in/ref.findings -o in/ref.v "${files[@]}" > ref.log 2>&1) \
    || { tail -n 20 "$run/ref.log"; exit 2; }

# an x in the RTL may take any value in the netlist
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case)\b' "$run/in/ref.findings"; then
    golden_x=dont_care
fi

clocks=$(printf "'%s', " $EQ_CLOCKS)
clocks=${clocks%, }
sed -e "s/@TOP@/$EQ_TOP/" -e "s/@GOLDEN_X@/$golden_x/" -e "s/@CLOCKS@/$clocks/" \
    -e "s/@WALL_S@/$EQ_WALL_S/" -e "s/@THREADS@/$EQ_THREADS/" -e "s/@CONSTANTS@/$constants/" \
    "$template" | grep -v '^$' > "$run/job.yaml"

status=0
(cd "$run" && "$EQCHECK" --config job.yaml > run.log 2>&1) || status=$?
tail -n 15 "$run/run.log"
if [ "$status" -eq 1 ]; then
    echo "error: not equivalent, see $run/run.log" >&2
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "error: equivalence not shown (exit $status), see $run/run.log" >&2
    exit 2
fi
echo "equivalent: $EQ_NETLIST"
