# BUMP ARRAY
# The top's IR feed points follow its routed M8 and M9 straps. The committed
# list must equal the one written from the current layout.
BUMP_SOURCES := signoff/lacework_bumps.toml

# Bumps stand 43.2 um apart each way, on every sixth crossing of a net's
# M8 and M9 straps, which repeat every 7.2 um.
BUMP_EVERY := 6

.PHONY: bump-sources bump-sources-check

bump-sources: $(BUILD)/lacework/final.def flow/power/bump_sources.py
	$(PYTHON) flow/power/bump_sources.py --every $(BUMP_EVERY) $< $(BUMP_SOURCES)

bump-sources-check: $(BUILD)/lacework/final.def flow/power/bump_sources.py
	@mkdir -p $(BUILD)/checks
	$(PYTHON) flow/power/bump_sources.py --every $(BUMP_EVERY) $< $(BUILD)/checks/lacework_bumps.toml
	@cmp -s $(BUILD)/checks/lacework_bumps.toml $(BUMP_SOURCES) \
	  && echo "PASS $(BUMP_SOURCES) matches the routed top" \
	  || { echo "FAIL $(BUMP_SOURCES) differs from the routed top: run make bump-sources"; exit 1; }
