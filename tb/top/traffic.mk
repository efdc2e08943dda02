# ============================================================================
# traffic.mk : traffic port scripts of the top-level testbench
# ============================================================================

TRAFFIC_BUILD  := $(BUILD)/tb/scripts
TRAFFIC_CASES  := $(sort $(wildcard tests/cases/top_*.stim))
TRAFFIC_INPUTS := tb/top/traffic_script.py $(sort $(wildcard model/python/rootcard_model/*.py))

.PHONY: traffic-scripts

# A case is made again only when the hash of its stimulus, the generator and
# the model sources differs from the one kept in its folder, because a fresh
# checkout gives every file a new date. Every case runs before the target fails.
traffic-scripts:
	@test -n "$(TRAFFIC_CASES)" || { echo "error: no tests/cases/top_*.stim" >&2; exit 1; }
	@failed=0; \
	for stimulus in $(TRAFFIC_CASES); do \
	  name=$$(basename $$stimulus .stim); \
	  out=$(TRAFFIC_BUILD)/$$name; \
	  hash=$$(sha256sum $$stimulus $(TRAFFIC_INPUTS) | sha256sum | cut -c1-64); \
	  if [ -f $$out/script.txt ] && [ "$$(cat $$out/inputs.sha256 2>/dev/null)" = "$$hash" ]; then \
	    echo "$$name: up to date"; \
	    continue; \
	  fi; \
	  rm -rf $$out; \
	  if $(PYTHON) tb/top/traffic_script.py $$stimulus --out $$out; then \
	    echo $$hash > $$out/inputs.sha256; \
	  else \
	    echo "$$name: failed" >&2; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "error: $$failed of $(words $(TRAFFIC_CASES)) cases failed" >&2; exit 1; \
	fi
