.PHONY: metrics test-metrics

TILE_FINAL_ODB ?= build/emu_tile/6_final.odb
TOP_FINAL_ODB ?= build/emu/6_final.odb
METRICS := build/metrics

# the databases are not prerequisites, so that a stale stage is measured as it stands rather than
# rerun. the check itself fails on a missing database
metrics:
	$(call logged,TILE_FINAL_ODB=$(TILE_FINAL_ODB) TOP_FINAL_ODB=$(TOP_FINAL_ODB) METRICS_REPORT=$(METRICS)/metrics.rpt $(OPENROAD) flow/metrics/metrics.tcl,$(METRICS)/metrics.log)
	@grep -E "^(pass|fail|note) " $(METRICS)/metrics.log

test-metrics:
	$(call logged,flow/metrics/test_wide_channel.sh $(TILE_FINAL_ODB) $(TOP_FINAL_ODB),$(METRICS)/test_metrics.log)
	@cat $(METRICS)/test_metrics.log
