# ============================================================================
# host.mk : host run scripts of the top-level testbench
# ============================================================================

HOST_BUILD  := $(BUILD)/tb/host
HOST_INPUTS := tb/top/host_script.py $(sort $(wildcard model/python/rootcard_model/*.py))

.PHONY: host-scripts

# Each script is made again only when its inputs' hash changes, as for the
# traffic scripts. The rates and trigger cases are drawn by the generator.
define host_script
	@out=$(HOST_BUILD)/$(1); \
	hash=$$(echo "$(2)" | cat - $(3) $(HOST_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $$out/script.txt ] && [ "$$(cat $$out/inputs.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "host $(1): up to date"; \
	else \
	  rm -rf $$out; \
	  $(PYTHON) tb/top/host_script.py $(2) --out $$out && echo $$hash > $$out/inputs.sha256; \
	fi
endef

host-scripts:
	$(call host_script,records,--case tests/cases/host_records.stim,tests/cases/host_records.stim)
	$(call host_script,timeout,--case tests/cases/host_timeout.stim,tests/cases/host_timeout.stim)
	$(call host_script,late,--case tests/cases/host_late.stim,tests/cases/host_late.stim)
	$(call host_script,rates_short,--rates 150,)
	$(call host_script,rates_long,--rates 1500,)
	$(call host_script,trigger_short,--trigger 6,)
	$(call host_script,trigger_long,--trigger 60 --seed 2,)
	$(call host_script,congestion,--congestion 100 150 150 150,)
