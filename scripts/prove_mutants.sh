#!/bin/bash
# Equivalence proofs of surviving mutants
#
# Usage: scripts/prove_mutants.sh [NAME FILE LINE TEXT REPLACEMENT [REGISTER...]]
# With no arguments every mutant listed at the end is proved.

set -euo pipefail
cd "$(dirname "$0")/.."

work=build/prove_mutants
limit=${PROVE_SECONDS:-600}
failed=0

# Apply one mutant to a renamed copy of its module and prove the copy equal to
# the original at every port. The registers named after the replacement are
# loaded at other times by the mutant and are left unmatched.
prove() {
    local name=$1 file=$2 line=$3 text=$4 replacement=$5
    shift 5
    local registers="$*"
    local module dir original count blacklist start status seconds
    module=$(basename "$file" .sv)
    dir=$work/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    echo "prove_mutants: $name: $file:$line '$text' becomes '$replacement'"

    # Apply the mutant
    original=$(sed -n "${line}p" "$file")
    count=$(TEXT="$text" LINE="$original" python3 -c 'import os; print(os.environ["LINE"].count(os.environ["TEXT"]))')
    if [[ $count -ne 1 ]]; then
        echo "FAIL prove_mutants: $name: line $line of $file holds '$text' $count times, not once"
        failed=1
        return
    fi
    cp "$file" "$dir/gold.sv"
    TEXT="$text" REPLACEMENT="$replacement" LINE="$line" MODULE="$module" python3 - "$file" "$dir/gate.sv" <<'PYTHON'
import os
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
number = int(os.environ["LINE"]) - 1
lines[number] = lines[number].replace(os.environ["TEXT"], os.environ["REPLACEMENT"])
text = "\n".join(lines)
module = os.environ["MODULE"]
text = re.sub(r"^module\s+" + module + r"\b", "module " + module + "_mutant", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
    blacklist=""
    if [[ -n $registers ]]; then
        tr ' ' '\n' <<< "$registers" > "$dir/unmatched.txt"
        blacklist="-blacklist unmatched.txt"
        echo "prove_mutants: $name: left unmatched: $registers"
    fi

    # Match the two copies signal by signal. The start from zeros is checked
    # for four cycles, and each match is then proved from the matches of the
    # four cycles before it, so the proof covers every reachable state.
    cat > "$dir/prove.ys" <<YOSYS
read_slang gold.sv gate.sv
proc
opt_clean
equiv_make $blacklist $module ${module}_mutant equiv
async2sync
equiv_miter -trigger start equiv
sat -seq 4 -set-init-zero -prove trigger 0 -verify start
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
YOSYS

    # Prove, and count a proof that runs out of time as failed
    echo "prove_mutants: $name: proving, log in $dir/prove.log"
    start=$(date +%s)
    status=0
    (cd "$dir" && timeout "$limit" yosys -q -l prove.log prove.ys > /dev/null 2>&1) || status=$?
    seconds=$(( $(date +%s) - start ))
    if [[ $status -eq 0 ]] && grep -q "Equivalence successfully proven" "$dir/prove.log"; then
        echo "prove_mutants: $name: PROVED in $seconds s"
    elif [[ $status -eq 124 ]]; then
        echo "FAIL prove_mutants: $name: undecided after $limit s"
        failed=1
    else
        grep -E "Unproven|ERROR" "$dir/prove.log" | head -5 | sed "s/^/prove_mutants: $name: /" || true
        echo "FAIL prove_mutants: $name: not proved ($seconds s)"
        failed=1
    fi
}

# Prove a mutant given on the command line, or else every listed one
if [[ $# -ge 5 ]]; then
    prove "$@"
elif [[ $# -ne 0 ]]; then
    echo "usage: $0 [NAME FILE LINE TEXT REPLACEMENT [REGISTER...]]"
    exit 2
else
    prove dispatch_inverted rtl/amo_scheduler.sv 453 "if (dispatch) begin" "if (!dispatch) begin" \
        d1_read d1_forward d1_channel d1_flight d1_opcode d1_half d1_tag
fi

if [[ $failed -ne 0 ]]; then
    exit 1
fi
echo "PASS prove_mutants"
