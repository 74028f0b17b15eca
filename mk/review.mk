# REVIEW BENCH
# Directed tests with the RTL of design.json, run once in the simulator of tools/sim.mk.
# REVIEW_RTL_DIR runs the same tests on another copy of the RTL, such as a faulty one.
REVIEW_DIR ?= $(BUILD)/review
REVIEW_RTL_DIR ?= rtl
REVIEW_TIMEOUT ?= 900
REVIEW_TESTS := idle_reload double_error same_slot_pulses
REVIEW_RTL = $(patsubst rtl/%,$(REVIEW_RTL_DIR)/%,$(BENCH_RTL))

.PHONY: review-bench

# Each test prints its verdict, and the bench its count of failed checks. A missing line,
# a non-zero exit or the time limit fails the target.
review-bench: $(BENCH_DESIGN) tb/review_tb.sv $(BENCH_MODELS)
	mkdir -p $(REVIEW_DIR)
	status=0; start=$$(date +%s); \
	timeout $(REVIEW_TIMEOUT) $(call sim_rtl,review_tb,$(REVIEW_RTL) $(BENCH_MODELS) tb/review_tb.sv) \
	  > $(REVIEW_DIR)/review.log 2>&1 || status=$$?; \
	echo "review bench: exit $$status after $$(( $$(date +%s) - start )) s, log $(REVIEW_DIR)/review.log"; \
	for test in $(REVIEW_TESTS); do \
	  if grep -qx "REVIEW PASS $$test" $(REVIEW_DIR)/review.log; then \
	    printf '%-18s pass\n' $$test; \
	  else \
	    printf '%-18s FAIL\n' $$test; status=1; \
	    grep "REVIEW FAIL $$test:" $(REVIEW_DIR)/review.log | sed 's/^/  /' || true; \
	  fi; \
	done; \
	grep -qx 'review bench: 0 failed checks' $(REVIEW_DIR)/review.log || status=1; \
	test $$status -eq 0
