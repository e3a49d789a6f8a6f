#!/bin/bash
# eqcheck takes no path through a link and no input in its own folder, so it runs in the real build folder
# with its inputs in in/.
set -euo pipefail
name=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
root=$(pwd)
mkdir -p build/eqcheck
folder=$(realpath build/eqcheck)/$name
rm -rf "$folder"
mkdir -p "$folder/in"

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so both lose them.
defines=""
for define in ${EQCHECK_DEFINES:-}; do
  defines="$defines -D $define"
done
$SYNTH ref --top "$EQCHECK_TOP" $(printf -- '--lib %s ' $EQCHECK_LIBERTY) $defines --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $EQCHECK_SOURCES > "$folder/ref.log" 2>&1 \
  || { tail -n 20 "$folder/ref.log"; exit 1; }
python3 "$root/tools/strip_ports.py" "$netlist" "$EQCHECK_TOP" "$folder/in/net.v" scan_out
cp -r "$stages" "$folder/in/stages"

# JOB
# Where the reference holds an x (a read past the end of an array, an undriven net, a full or parallel case),
# the netlist may give any value there. Those findings are listed, and only then does an x of the reference
# count as any value.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
  golden_x=dont_care
  grep -E 'past the end|undriven' "$folder/in/findings.txt" || true
fi
liberty=$(printf "'%s', " $EQCHECK_LIBERTY)
sed -e "s|@TOP@|$EQCHECK_TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$EQCHECK_THREADS|" \
  -e "s|@WALL_S@|$EQCHECK_WALL_S|" -e "s|@GOLDEN_X@|$golden_x|" "$root/tools/eqcheck.yaml" > "$folder/job.yaml"

cd "$folder"
start=$(date +%s)
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log || tail -n 20 run.log
echo "eqcheck $name: exit $status after $(( $(date +%s) - start )) s"
exit $status
