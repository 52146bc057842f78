#!/bin/sh
# =============================================================================
# run.sh
# Generate, build and run one model variant
# =============================================================================

# usage: run.sh OUT MODEL VARIANT DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error the variant must report.

set -eu

out=$1
model=$2
variant=$3
deadlock=$4
expect=$5
shift 5

here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

# variant source
source="$out/$variant.m"
cp "$here/$model.m" "$source"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $name *: \)[^;]*;/\1$value;/" "$source"
  if ! grep -q "^  $name *: $value;" "$source"; then
    echo "$variant: no constant $name in $model.m"
    exit 1
  fi
done

# verifier
# A passing variant has no trace to print, and recording one takes about a
# third of the run time. A failing run still names the broken property.
trace=diff
if [ "$expect" = pass ]; then
  trace=off
fi
rumur --threads 4 --deadlock-detection "$deadlock" --counterexample-trace "$trace" \
  --output "$out/$variant.c" "$source"
cc -O2 -mcx16 -o "$out/$variant" "$out/$variant.c" -lpthread

# check
log="$out/$variant.log"
start=$(date +%s)
status=0
timeout 600 "$out/$variant" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | awk '{print $1}' | tail -1)
found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    result=passed
  else
    result=failed
  fi
else
  if grep -qF "$expect" "$log"; then
    result=passed
  else
    result=failed
  fi
fi

echo "$variant: $result, ${states:-?} states, ${seconds} s${found:+, reports: $found}"
[ "$result" = passed ]
