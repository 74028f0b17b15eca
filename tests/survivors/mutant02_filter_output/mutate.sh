#!/usr/bin/env bash
# Usage: mutate.sh OUTPUT_DIR
set -euo pipefail

python3 tests/survivors/rtl_edit.py rtl/channel/fir_transposed.sv "$1/fir_transposed.sv" --drop-checks

python3 tests/survivors/rtl_edit.py rtl/channel/fir_transposed.sv "$1/fir_transposed_mutant.sv" --drop-checks \
  --rename fir_transposed fir_transposed_mutant \
  --edit 284 'out_tag <= head_tag;\n      out_data <= clamped;\n    end' 'out_tag <= head_tag;\n    end\n    out_data <= clamped;'
