#!/usr/bin/env bash
# Usage: mutate.sh OUTPUT_DIR
set -euo pipefail

# The same row bit as survivor 22, stored inverted, which every product shows
python3 tests/survivors/rtl_edit.py rtl/channel/booth_multiply.sv "$1/booth_multiply_mutant.sv" \
  --rename booth_multiply booth_multiply_mutant \
  --edit 256 'kept[b] <= tree[STAGE_LEVELS][r][b];' 'kept[b] <= tree[STAGE_LEVELS][r][b] ^ (r == 0 && b == 12);'
