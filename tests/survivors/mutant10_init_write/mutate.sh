#!/usr/bin/env bash
# Usage: mutate.sh OUTPUT_DIR
set -euo pipefail

# The reset branch keeps the write's next value for init_write alone
python3 tests/survivors/rtl_edit.py rtl/channel/canceller_schedule.sv "$1/canceller_schedule_mutant.sv" \
  --rename canceller_schedule canceller_schedule_mutant \
  --edit 186 'init_write <= 1'"'"'b0;' 'init_write <= !init_count[6];'
