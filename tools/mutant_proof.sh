#!/bin/bash
set -euo pipefail
if [ $# -ne 6 ]; then
  echo "usage: mutant_proof.sh FOLDER NAME FILE LINE ORIGINAL MUTATED"
  exit 1
fi
folder=$1
name=$2
source_file=$3
line=$4
original=$5
mutated=$6
top=$(basename "$source_file" .sv)
root=$(pwd)
mkdir -p "$folder"
folder=$(realpath "$folder")/$name
rm -rf "$folder"
mkdir -p "$folder/in"

# MUTATED COPY
# The text must stand exactly once on the named line, so that a moved line stops the proof.
mutant="$folder/in/$top.sv"
if [ "$(sed -n "${line}p" "$source_file" | grep -cF -- "$original")" != 1 ]; then
  echo "mutant $name: '$original' is not on line $line of $source_file"
  exit 1
fi
awk -v line="$line" -v from="$original" -v to="$mutated" \
  'NR == line { place = index($0, from); $0 = substr($0, 1, place - 1) to substr($0, place + length(from)) } { print }' \
  "$source_file" > "$mutant"
if cmp -s "$source_file" "$mutant"; then
  echo "mutant $name: the copy is unchanged"
  exit 1
fi
diff "$source_file" "$mutant" | grep '^[<>]' || true

# NETLIST OF THE MUTATED MODULE
libraries=$(printf -- '--lib %s ' $MUTANT_LIBERTY)
$SYNTH --top "$top" $libraries --period "$MUTANT_PERIOD_PS" --registers keep --same-polarity --provable \
  --threads "$MUTANT_THREADS" --stages "$folder/in/stages" -o "$folder/in/net.v" $MUTANT_SOURCES "$mutant" \
  > "$folder/synth.log" 2>&1 || { tail -n 20 "$folder/synth.log"; exit 1; }

# REFERENCES
# The original text is the golden of the proof that counts. The mutated text is proved against the same
# netlist first, so that a pass cannot come from a netlist that lost the mutation.
$SYNTH ref --top "$top" $libraries --findings "$folder/in/original_findings.txt" -o "$folder/in/original.v" \
  $MUTANT_SOURCES "$source_file" > "$folder/original_ref.log" 2>&1 \
  || { tail -n 20 "$folder/original_ref.log"; exit 1; }
$SYNTH ref --top "$top" $libraries --findings "$folder/in/mutated_findings.txt" -o "$folder/in/mutated.v" \
  $MUTANT_SOURCES "$mutant" > "$folder/mutated_ref.log" 2>&1 \
  || { tail -n 20 "$folder/mutated_ref.log"; exit 1; }

# JOBS
# Reads past the end of the six-entry context arrays are x in both references, and only then may an x of
# the golden take any value. The findings that allow it are kept beside each job.
liberty=$(printf "'%s', " $MUTANT_LIBERTY)
for golden in mutated original; do
  golden_x=free
  if grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/${golden}_findings.txt" > "$folder/${golden}_x.txt"; then
    golden_x=dont_care
  fi
  sed -e "s|@GOLDEN@|$golden|g" -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@THREADS@|$MUTANT_THREADS|" -e "s|@WALL_S@|$MUTANT_WALL_S|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$root/tools/mutant_proof.yaml" > "$folder/$golden.yaml"
done

# PROOFS
# Only exit 0 passes. An undecided proof (exit 2) stops the script like a difference (exit 1).
cd "$folder"
for golden in mutated original; do
  start=$(date +%s)
  status=0
  $EQCHECK --config "$golden.yaml" > "$golden.log" 2>&1 || status=$?
  grep -h 'Verdict' "$golden.log" || tail -n 20 "$golden.log"
  echo "mutant $name against the $golden text: exit $status after $(( $(date +%s) - start )) s"
  if [ "$status" != 0 ]; then
    exit "$status"
  fi
done
echo "mutant $name: proved equal to the original $top"
