#!/usr/bin/env bash
# Murphi model check
set -euo pipefail

if [[ $# -ne 2 && $# -ne 4 && $# -ne 5 ]]; then
    echo "usage: $0 BUILD_DIR MODEL.m [CONSTANT=VALUE EXPECTED_MESSAGE [first|any]]" >&2
    exit 2
fi

build=$1
model=$2
setting=${3:-}
expected=${4:-}
search=${5:-first}
time_limit=${MODEL_TIME_LIMIT:-300}

name=$(basename "$model" .m)
if [[ -n $setting ]]; then
    constant=${setting%%=*}
    value=${setting#*=}
    run=${name}.${constant}_${value}
    label="$name $setting"
else
    run=$name
    label="$name (plan as fixed)"
fi

mkdir -p "$build"
source_file=$build/$run.m

# Apply the setting to a copy of the model. Covers go, because a changed rule
# can leave one unreachable and that would hide the expected error.
if [[ -n $setting ]]; then
    matches=$(grep -c "^  $constant : [a-z0-9]*;" "$model" || true)
    if [[ $matches -ne 1 ]]; then
        echo "FAIL $label: constant $constant not found exactly once"
        exit 1
    fi
    sed -e "s/^  $constant : [a-z0-9]*;/  $constant : $value;/" \
        -e '/^ *cover "/d' "$model" > "$source_file"
else
    cp "$model" "$source_file"
fi

# Generate and compile the verifier
echo "$label: generating verifier"
options=(--threads 2 --deadlock-detection stuck)
if [[ $search == any ]]; then
    options+=(--max-errors 100000 --counterexample-trace off)
fi
rumur "${options[@]}" --output "$build/$run.c" "$source_file"
echo "$label: compiling"
cc -std=c11 -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread

# Run the checker
echo "$label: checking"
start=$(date +%s)
status=0
timeout "$time_limit" "$build/$run" > "$build/$run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$run.log" | tail -1 | tr -d '[:space:]' || true)
states=${states%states}

if [[ $status -eq 124 ]]; then
    echo "FAIL $label: did not complete within $time_limit s"
    exit 1
fi
if ! grep -q "State Space Explored" "$build/$run.log"; then
    echo "FAIL $label: checker stopped without a summary (exit $status), see $build/$run.log"
    exit 1
fi

if [[ -z $setting ]]; then
    if [[ $status -eq 0 ]] && grep -q "No error found" "$build/$run.log"; then
        echo "PASS $label: no error, $states states, $seconds s"
        exit 0
    fi
    echo "FAIL $label: errors found, see $build/$run.log"
    grep -E "error trace for|failed|violated|not hit|deadlock" "$build/$run.log" | head -5
    exit 1
fi

# The first error is the line after the trace heading
if [[ $search == first ]]; then
    reported=$(grep -A2 -E "error trace for the error|liveness property" "$build/$run.log" \
        | grep -v -E "error trace for the error|^--$|^[[:space:]]*$" | head -1 || true)
else
    reported=$(grep -F "$expected" "$build/$run.log" | head -1 || true)
fi
if grep -q "No error found" "$build/$run.log"; then
    echo "FAIL $label: no counterexample found"
    exit 1
fi
if [[ $reported == *"$expected"* ]]; then
    echo "PASS $label: counterexample as expected ($expected), $states states, $seconds s"
    exit 0
fi
echo "FAIL $label: expected \"$expected\", checker reported \"${reported//[$'\t']/}\""
exit 1
