# TESTBENCH
# The RTL list and the runs come from design.json, and the C++ is optimized as sign-off
# does it, so that run times compare. The case files are generated from the reference model.
PYTHON ?= python3
BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_DESIGN := design.json

design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join($(1)))' < $(BENCH_DESIGN))
BENCH_RTL = $(call design_list,json.load(sys.stdin)["files"])
BENCH_FILES = $(call design_list,json.load(sys.stdin)["bench"]["files"])
BENCH_RUNS = $(call design_list,arg.split("=", 1)[1] for arg in json.load(sys.stdin)["bench"]["plusargs"])
BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_CASES := $(patsubst %,tests/cases/%.txt,workload core_reset fabric_reset echo_taps enable_disable \
  tap_access overrun saturation capture ahb_errors tones cubic_echo)
BENCH_PROGRAM := $(BENCH_DIR)/obj/Vlacework_tb

.SECONDEXPANSION:
.PHONY: cases bench

cases: $(BENCH_CASES)

$(BENCH_CASES) &: tb/gen_cases.py model/lacework.py model/scene.py rtl/common/lacework_pkg.sv \
    rtl/channel/filter_coeffs_pkg.sv
	$(PYTHON) tb/gen_cases.py

$(BENCH_PROGRAM): $(BENCH_DESIGN) $$(BENCH_RTL) $$(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module lacework_tb --Mdir $(BENCH_DIR)/obj -o Vlacework_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Each run's last line is its verdict; the processor time is Verilator's own figure.
bench: $(BENCH_PROGRAM) $(BENCH_CASES)
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  '$(BENCH_PROGRAM) +test={} > $(BENCH_DIR)/{}.log 2>&1; echo "$$?" > $(BENCH_DIR)/{}.rc'
	@failed=0; total=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  verdict=$$(grep -v -e '^FIGURE' -e '^- ' -e '^SIGNOFF' -e '^$$' $$log | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(awk -v a=$$total -v b=$${seconds:-0} 'BEGIN { print a + b }'); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(cat $(BENCH_DIR)/$$run.rc)" = 0 ]; then \
	    printf '%-16s pass %8s s\n' $$run "$$seconds"; \
	  else \
	    printf '%-16s FAIL %8s s  %s\n' $$run "$$seconds" "$$(grep -m 1 'BENCH FAIL' $$log || echo "$$verdict")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$failed failed, $$total s of processor time"; \
	test $$failed -eq 0
