# ============================================================================
# peer.mk : send lists and expected streams of the peer runs
# ============================================================================

PEER_BUILD  := $(BUILD)/tb/peer
PEER_CASES  := tests/cases/peer_runs.txt
PEER_INPUTS := tb/top/peer_script.py $(sort $(wildcard model/python/rootcard_model/*.py))

.PHONY: peer-scripts

# The lists are made again only when the hash of the cases, the generator
# and the model sources differs from the one kept beside them
peer-scripts:
	@hash=$$(sha256sum $(PEER_CASES) $(PEER_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(PEER_BUILD)/inputs.sha256 ] && [ "$$(cat $(PEER_BUILD)/inputs.sha256)" = "$$hash" ]; then \
	  echo "peer lists: up to date"; \
	else \
	  rm -rf $(PEER_BUILD); \
	  $(PYTHON) tb/top/peer_script.py $(PEER_CASES) --out $(PEER_BUILD) && echo $$hash > $(PEER_BUILD)/inputs.sha256; \
	fi
