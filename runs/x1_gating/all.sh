#!/usr/bin/env bash
# Every variant of the gating trial, three at a time with four threads each, into OUT/NAME with the log OUT/NAME.log,
# then the summary tables. Usage: all.sh OUT
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=$1
mkdir -p "$out"

abc="rtl_a_load_conditions.patch rtl_b_reader_valid.patch rtl_c_input_data.patch"
variants=(
    "v0_icr icr flow_trial.patch"
    "e_icr icr flow_trial.patch flow_e_branch_gates.patch rtl_e_branch_gates.patch"
    "probe_icr icr flow_trial.patch branch_gate_probe.patch"
    "ab_icr icr flow_trial.patch rtl_a_load_conditions.patch rtl_b_reader_valid.patch"
    "abcd_icr icr flow_trial.patch $abc rtl_d_phase_gates.patch"
    "abce_icr icr flow_trial.patch flow_e_branch_gates.patch $abc rtl_e_branch_gates.patch"
    "abcde_icr icr flow_trial.patch flow_e_branch_gates.patch $abc rtl_d_phase_gates.patch rtl_e_branch_gates.patch"
    "v0_d3 icr_d3 flow_trial.patch"
    "v0t_d3 icr_d3 flow_trial.patch d3_trunk.patch"
    "ab_d3 icr_d3 flow_trial.patch d3_trunk.patch rtl_a_load_conditions.patch rtl_b_reader_valid.patch"
    "abcd_d3 icr_d3 flow_trial.patch d3_trunk.patch $abc rtl_d_phase_gates.patch"
    "abce_d3 icr_d3 flow_trial.patch flow_e_branch_gates.patch d3_trunk.patch $abc rtl_e_branch_gates.patch"
    "abcde_d3 icr_d3 flow_trial.patch flow_e_branch_gates.patch d3_trunk.patch $abc rtl_d_phase_gates.patch rtl_e_branch_gates.patch"
)

for variant in "${variants[@]}"; do
    echo "$variant"
done | xargs -P 3 -L 1 bash -c 'name=$0; level=$1; shift; "'"$here"'/run.sh" "'"$out"'/$name" "$level" 4 "$@" \
    > "'"$out"'/$name.log" 2>&1; echo "$name exit $?" >> "'"$out"'/$name.log"; tail -n 1 "'"$out"'/$name.log"'

# The probe's gates are held open by ties, so it is read for its latency alone.
cd "$out"
python3 "$here/summary.py" v0_icr e_icr ab_icr abcd_icr abce_icr abcde_icr v0_d3 v0t_d3 ab_d3 abcd_d3 abce_d3 abcde_d3
python3 "$here/summary.py" --units v0_icr ab_icr abcd_icr abce_icr abcde_icr
python3 "$here/summary.py" --units v0t_d3 ab_d3 abcd_d3 abce_d3 abcde_d3
