#!/usr/bin/env bash
# ============================================================================
# release_equiv.sh
# One RTL module proved equal to its earlier release
# ============================================================================
#
# release_equiv.sh TOP OLD_FILES NEW_FILES [PARAMETERS] [NEW_OUTPUTS]
# TOP names the module to compare in both sets of files, which are read
# after the package, the clock gate and the gated bank of this checkout.
# NEW_OUTPUTS are outputs that the new module adds; they are left out, and
# every output of the old module is compared.
set -euo pipefail

top=$1
old_files=$2
new_files=$3
parameters=${4:-}
new_outputs=${5:-}
common="rtl/rtr_pkg.sv tb/macros/ICGx1_ASAP7_75t_L.sv rtl/rtr_clock_gate.sv rtl/rtr_gated_bank.sv"

read_one() {
  echo "read_slang $common $1 --top $top $parameters; hierarchy -top $top; proc; flatten; memory; opt_clean;"
}

drop_outputs=""
for output in $new_outputs; do
  drop_outputs="$drop_outputs delete -port $top/$output;"
done

yosys -q -p "
$(read_one "$old_files") rename $top gold; design -stash gold;
$(read_one "$new_files") $drop_outputs opt_clean; rename $top gate; design -stash gate;
design -copy-from gold -as gold gold; design -copy-from gate -as gate gate;
equiv_make gold gate equiv; hierarchy -top equiv; async2sync;
equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert"
