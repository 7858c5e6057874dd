#!/bin/bash
# Runs scripts/mux_path_whatif.tcl for each cell choice below, both pad clocks, at the slow and fast
# corners, on the routed layout in FLOW, and writes a table of the distortion at the mux output and of
# the change of the rising arrival at the root, which every register's insertion delay takes on. The
# last column adds that change to the largest insertion delay of the mode in the clock check's latency
# tables of the same layout (make check-clocks), against the 3.0 ns cap.
# Usage: scripts/mux_path_whatif.sh FLOW OUT
set -e
cd "$(dirname "$0")/.."
flow=${1:?flow folder}
out=${2:?output folder}
mkdir -p "$out"
rm -f "$out"/*.line "$out"/*.log

# label|steps
variants=(
    "built|"
    "or2_1|{or sg13g2_or2_1}"
    "mux2_1,or2_1|{mux sg13g2_mux2_1} {or sg13g2_or2_1}"
    "mux2_1,nor2_2+inv_1|{mux sg13g2_mux2_1} {nor sg13g2_nor2_2 sg13g2_inv_1}"
    "mux2_1,nor2_1+inv_1|{mux sg13g2_mux2_1} {nor sg13g2_nor2_1 sg13g2_inv_1}"
    "mux2_1,inv_4+nand2_2|{mux sg13g2_mux2_1} {nand sg13g2_nand2_2 sg13g2_inv_4}"
    "mux2_1,inv_8+nand2_2|{mux sg13g2_mux2_1} {nand sg13g2_nand2_2 sg13g2_inv_8}"
    "mux2_1,inv_16+nand2_2|{mux sg13g2_mux2_1} {nand sg13g2_nand2_2 sg13g2_inv_16}"
    "buf_4,mux2_1,nor2_2+inv_1|{port_buffer sg13g2_buf_4} {mux sg13g2_mux2_1} {nor sg13g2_nor2_2 sg13g2_inv_1}"
    "buf_4,mux2_1,inv_8+nand2_2|{port_buffer sg13g2_buf_4} {mux sg13g2_mux2_1} {nand sg13g2_nand2_2 sg13g2_inv_8}"
)

jobs=()
for entry in "${variants[@]}"; do
    for side in a b; do
        for corner in slow fast; do
            jobs+=("${entry%%|*}|${entry#*|}|$side|$corner")
        done
    done
done

run_one() {
    IFS='|' read -r label steps side corner <<< "$1"
    log="$2/${label//[^A-Za-z0-9_.]/_}_${side}_$corner.log"
    if DEF="$3/cuprite_siso.def" SPEF="$3/cuprite_siso_$corner.spef" LABEL="$label" VARIANT="$steps" SIDE=$side CORNER=$corner \
        timeout 1200 openroad -no_splash -threads 2 -exit scripts/mux_path_whatif.tcl > "$log" 2>&1; then
        grep '^MUXPATH ' "$log" > "${log%.log}.line" || echo "MUXPATH FAIL $label $corner $side: no result in $log" > "${log%.log}.line"
    else
        echo "MUXPATH FAIL $label $corner $side: see $log" > "${log%.log}.line"
    fi
}
export -f run_one
printf '%s\0' "${jobs[@]}" | xargs -0 -P 8 -I{} bash -c 'run_one "$1" "$2" "$3"' _ {} "$out" "$flow"

printf '%s\n' "${variants[@]%%|*}" > "$out/labels"
python3 - "$out" "$flow" "${#jobs[@]}" <<'EOF'
import glob, sys
out, flow, expected = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = [open(f).read().strip() for f in sorted(glob.glob(f"{out}/*.line"))]
failed = [line for line in lines if not line.startswith("MUXPATH ") or " FAIL " in line]
if failed or len(lines) != expected:
    print("\n".join(failed))
    print(f"MUXPATH FAIL: {len(lines)} results of {expected}, {len(failed)} failed")
    sys.exit(1)
result = {}
order = open(f"{out}/labels").read().split()
for line in lines:
    words = line.split()
    label, corner, side = words[1], words[2], words[3]
    rise, distortion = float(words[5]), float(words[9])
    result[label, corner, side] = (rise, distortion)
largest = {}
for mode, side in (("func_a", "a"), ("func_b", "b")):
    for corner in ("slow", "fast"):
        values = []
        with open(f"{flow}/reports/clocks/{mode}_{corner}.latency") as stream:
            for row in stream:
                fields = row.rstrip("\n").split("\t")
                if fields[0] == "clk_core":
                    values.append(float(fields[5]))
        if not values:
            print(f"MUXPATH FAIL: no clk_core latency in {mode}_{corner}.latency")
            sys.exit(1)
        largest[side, corner] = max(values)
header = ("Cells on the path", "A distortion slow", "A distortion fast", "Root arrival change A / B slow",
          "Largest insertion A / B slow")
print("  ".join(header))
for label in order:
    base = {key: result["built", key[0], key[1]][0] for key in (("slow", "a"), ("slow", "b"))}
    change_a = result[label, "slow", "a"][0] - base["slow", "a"]
    change_b = result[label, "slow", "b"][0] - base["slow", "b"]
    print(f"{label}  {result[label, 'slow', 'a'][1]:+.4f}  {result[label, 'fast', 'a'][1]:+.4f}  "
          f"{change_a:+.4f} / {change_b:+.4f}  "
          f"{largest['a', 'slow'] + change_a:.3f} / {largest['b', 'slow'] + change_b:.3f}")
EOF
