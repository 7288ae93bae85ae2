#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
#
# Environment: EQUIV_TOP, EQUIV_FILES (file list), EQUIV_NETLIST, EQUIV_STAGES
# (synthesis stages), EQUIV_OUT, EQUIV_LIBS, EQUIV_BLACKBOXES, EQUIV_CLOCKS,
# EQUIV_SCAN_OUT (output port that scan adds), THREADS.

set -euo pipefail

# Work in the real folder: eqcheck refuses paths through links, and wants its
# inputs one folder below its working folder.
out=$(realpath -m "$EQUIV_OUT")
rm -rf "$out"
mkdir -p "$out/in"

libs=()
lib_list=""
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
  lib_list+="'$(realpath "$lib")', "
done
boxes=()
for box in $EQUIV_BLACKBOXES; do
  boxes+=(--blackbox "$box")
done

# Write the reference without the scan outputs
echo "equiv: reference of $EQUIV_TOP"
gatesyn ref --top "$EQUIV_TOP" --threads "${THREADS:-6}" "${boxes[@]}" "${libs[@]}" \
  --remove-port "$EQUIV_SCAN_OUT" --findings "$out/in/ref.findings" -o "$out/in/ref.v" \
  -f "$EQUIV_FILES" > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# Take the scan outputs off a copy of the netlist
echo "equiv: netlist copy without $EQUIV_SCAN_OUT"
/usr/bin/python3 - "$EQUIV_NETLIST" "$out/in/net.v" "$EQUIV_SCAN_OUT" <<'EOF'
import re
import sys

# Drop the port from the header and keep its drivers on a wire that nothing reads
source, target, port = sys.argv[1:4]
text = open(source).read()
head_end = text.index(");") + 2
head = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", text[:head_end])
head = head.replace(",);", ");").replace(",\n);", ");")
body = text[head_end:]
body = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s_unread;" % port, body)
body = re.sub(r"\b%s\[" % re.escape(port), "%s_unread[" % port, body)
if re.search(r"\b%s\b" % re.escape(port), body):
    sys.exit("netlist still names %s" % port)
open(target, "w").write(head + body)
EOF
cp -r "$EQUIV_STAGES" "$out/in/stages"

# Hold scan_en low, as in functional mode
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-6}
budget_wall_s: 900
report_json: 'equiv.json'
EOF

echo "equiv: proving $EQUIV_NETLIST"
cd "$out"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL (exit $status)"
  exit 1
fi
echo "equiv: PASS"
