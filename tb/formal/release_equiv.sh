#!/usr/bin/env bash
# ============================================================================
# release_equiv.sh
# One RTL module proved equal to its earlier release
# ============================================================================
#
# release_equiv.sh TOP OLD_FILES NEW_FILES [PARAMETERS]
# TOP names the module to compare in both sets of files, which are read
# after the package, the clock gate and the gated bank of this checkout.
set -euo pipefail

top=$1
old_files=$2
new_files=$3
parameters=${4:-}
common="rtl/rtr_pkg.sv tb/macros/ICGx1_ASAP7_75t_L.sv rtl/rtr_clock_gate.sv rtl/rtr_gated_bank.sv"

read_one() {
  echo "read_slang $common $1 --top $top $parameters; hierarchy -top $top; proc; flatten; memory; opt_clean; rename $top $2; design -stash $2;"
}

yosys -q -p "
$(read_one "$old_files" gold)
$(read_one "$new_files" gate)
design -copy-from gold -as gold gold; design -copy-from gate -as gate gate;
equiv_make gold gate equiv; hierarchy -top equiv; async2sync;
equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert"
