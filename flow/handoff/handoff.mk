.PHONY: handoff test-handoff

HANDOFF ?= build/handoff
HANDOFF_TILE_RUN ?= tile-mend-3
HANDOFF_TOP_RUN ?= top-mend-2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# name in the hand-off, built file, database it was written from, run
HANDOFF_TILE := $(TILE)/6_final.odb:$(HANDOFF_TILE_RUN)
HANDOFF_TILE_ABSTRACT := $(ABSTRACT_SOURCE):$(HANDOFF_TILE_RUN)
HANDOFF_TOP := $(TOP)/6_final.odb:$(HANDOFF_TOP_RUN)

HANDOFF_ENTRIES := \
  emu.gds:$(TOP)/6_final.gds:$(HANDOFF_TOP) \
  emu.lef:$(TOP)/emu.lef:$(HANDOFF_TOP) \
  emu_ss.lib:$(TOP)/emu_ss.lib:$(HANDOFF_TOP) \
  emu_tt.lib:$(TOP)/emu_tt.lib:$(HANDOFF_TOP) \
  emu_ff.lib:$(TOP)/emu_ff.lib:$(HANDOFF_TOP) \
  emu.v:$(TOP)/6_final.v:$(HANDOFF_TOP) \
  emu.spef:$(TOP)/6_final.spef:$(HANDOFF_TOP) \
  emu.func.sdc:constraints/emu.func.sdc:constraints/emu.func.sdc:$(HANDOFF_TOP_RUN) \
  emu.shift.sdc:constraints/emu.shift.sdc:constraints/emu.shift.sdc:$(HANDOFF_TOP_RUN) \
  emu.sdc:constraints/emu.sdc:constraints/emu.sdc:$(HANDOFF_TOP_RUN) \
  emu_tile.gds:$(TILE)/6_final.gds:$(HANDOFF_TILE) \
  emu_tile.lef:$(TILE)/emu_tile.lef:$(HANDOFF_TILE_ABSTRACT) \
  emu_tile_ss.lib:$(TILE)/emu_tile_ss.lib:$(HANDOFF_TILE_ABSTRACT) \
  emu_tile_tt.lib:$(TILE)/emu_tile_tt.lib:$(HANDOFF_TILE_ABSTRACT) \
  emu_tile_ff.lib:$(TILE)/emu_tile_ff.lib:$(HANDOFF_TILE_ABSTRACT) \
  emu_tile.v:$(TILE)/6_final.v:$(HANDOFF_TILE) \
  emu_tile.spef:$(TILE)/6_final.spef:$(HANDOFF_TILE) \
  emu_tile.func.sdc:constraints/emu_tile.func.sdc:constraints/emu_tile.func.sdc:$(HANDOFF_TILE_RUN) \
  emu_tile.shift.sdc:constraints/emu_tile.shift.sdc:constraints/emu_tile.shift.sdc:$(HANDOFF_TILE_RUN) \
  emu_tile.sdc:constraints/emu_tile.sdc:constraints/emu_tile.sdc:$(HANDOFF_TILE_RUN) \
  scan_ports.sdc:constraints/scan_ports.sdc:constraints/scan_ports.sdc:$(HANDOFF_TOP_RUN)

HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(word 2,$(subst :, ,$(entry))))

# the top GDS is taken as the finish stage wrote it, with the tile already merged by klayout. the
# script fails if the top's tile cell is empty or differs from the tile GDS
handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: flow/handoff/handoff.py $(HANDOFF_FILES) $(TILE)/6_final.odb $(TOP)/6_final.odb
	$(if $(filter $(TILE)/6_final.odb,$(ABSTRACT_SOURCE)),,$(error the tile views are written from $(ABSTRACT_SOURCE), not from the final database))
	$(call logged,$(HANDOFF_PYTHON) flow/handoff/handoff.py --out $(HANDOFF) --merged emu.gds emu_tile.gds \
	  $(HANDOFF_ENTRIES),$(HANDOFF).log)
	@grep -E "^(run|gds|note|handoff):" $(HANDOFF).log

test-handoff: flow/handoff/handoff.py flow/handoff/test_bad_inputs.py
	$(HANDOFF_PYTHON) flow/handoff/test_bad_inputs.py $(HANDOFF).test
