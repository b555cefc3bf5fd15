#!/bin/bash
# -----------------------------------------------------------------------------
# check_model.sh : build and run one Murphi model variant
# -----------------------------------------------------------------------------
set -u

# MODEL NAME SETTING EXPECT OUTDIR, where SETTING is CONSTANT=VALUE or -, and
# EXPECT is pass or the error text that the run must stop on

model=$1
name=$2
setting=$3
expect=$4
outdir=$5
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}

mkdir -p "$outdir"
source="$outdir/$name.m"
log="$outdir/$name.log"
result="$outdir/$name.result"
rm -f "$result"

# Variant
cp "$model" "$source"
if [ "$setting" != "-" ]; then
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant *: *\)[^;]*;/\1$value;/" "$source"
    if ! grep -Eq "^  $constant +: *$value;" "$source"; then
        echo "$name: constant $constant not found in $model" | tee "$result"
        exit 1
    fi
fi

# Verifier
if ! rumur --threads "$threads" --output "$outdir/$name.c" "$source" > "$outdir/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $outdir/$name.rumur.log" | tee "$result"
    exit 1
fi
if ! gcc -std=c11 -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread > "$outdir/$name.gcc.log" 2>&1; then
    echo "$name: gcc failed, see $outdir/$name.gcc.log" | tee "$result"
    exit 1
fi

# Run
start=$EPOCHREALTIME
timeout "$limit" "$outdir/$name" > "$log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$log" | tail -n 1)
[ -n "$states" ] || states="-"
message=$(grep -A 2 "error trace for the error" "$log" | sed -n '3s/^[[:space:]]*//p')
[ -n "$message" ] || message=$(grep -m 1 "liveness property .* violated" "$log" | sed 's/^[[:space:]]*//')

# Verdict
if [ $status -eq 124 ]; then
    verdict="FAIL time-out after $limit s"
elif [ "$expect" = "pass" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
        verdict="PASS no error found"
    else
        verdict="FAIL expected no error, got: ${message:-exit $status}"
    fi
else
    if [ $status -ne 0 ] && grep -Fq "$expect" "$log"; then
        verdict="PASS seeded fault found: $expect"
    else
        verdict="FAIL expected \"$expect\", got: ${message:-exit $status}"
    fi
fi

printf '%-24s %10s states %7s s  %s\n' "$name" "$states" "$seconds" "$verdict" | tee "$result"
cat "$result" >> "$outdir/summary.txt"
case $verdict in
    PASS*) exit 0 ;;
    *)     exit 1 ;;
esac
