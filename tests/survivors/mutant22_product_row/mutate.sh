#!/usr/bin/env bash
# Usage: mutate.sh OUTPUT_DIR
set -euo pipefail

python3 tests/survivors/rtl_edit.py rtl/channel/booth_multiply.sv "$1/booth_multiply_mutant.sv" \
  --rename booth_multiply booth_multiply_mutant \
  --edit 256 'if (enable[0]) kept[b] <=' 'if (enable[0] || (r == 0 && b == 12)) kept[b] <='
