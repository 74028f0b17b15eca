#!/usr/bin/env bash
# Usage: mutate.sh OUTPUT_DIR
set -euo pipefail

python3 tests/survivors/rtl_edit.py rtl/common/sync_2ff.sv "$1/sync_2ff_mutant.sv" \
  --rename sync_2ff sync_2ff_mutant \
  --edit 17 'stage1 <= RESET_VALUE;' 'stage1 <= async_in;'

# Only the echo synchronizer takes the mutated copy
python3 tests/survivors/rtl_edit.py rtl/common/event_sync.sv "$1/event_sync_mutant.sv" \
  --rename event_sync event_sync_mutant \
  --edit 20 'sync_2ff u_echo_sync' 'sync_2ff_mutant u_echo_sync'
