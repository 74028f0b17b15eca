#!/usr/bin/env bash
# Usage: mutate.sh OUTPUT_DIR
set -euo pipefail

# Bit 93 of arrival_tx is bit 29 of channel 2's word
python3 tests/survivors/rtl_edit.py rtl/top/capture.sv "$1/capture_mutant.sv" \
  --rename capture capture_mutant \
  --edit 81 '      end\n    end\n  end' '      end\n    end\n    if (!cap_valid[2]) arrival_tx[2][29] <= 1'"'"'b1;\n  end'
