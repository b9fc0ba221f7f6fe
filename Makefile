# Rowlock-ATU build: grade, synthesis, place and route, sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export NUM_THREADS ?= 4
LEVEL := atu_slice atu_top
STAMP := flow/stamp.sh

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. Its target depends on a
# stamp, and the stamp's rule runs every time but rewrites the stamp only when the hash of the files
# and settings that it is given has moved. Put the upstream files among the stamp's prerequisites
# too, so that they are built first:
#
#   build/atu_slice/.place.sha256: build/atu_slice/2_floorplan.odb FORCE
#   	@$(STAMP) $@ build/atu_slice/2_floorplan.odb flow/pnr/place.tcl -t "density=$(PLACE_DENSITY)"
#   build/atu_slice/3_place.odb: build/atu_slice/.place.sha256
#   	openroad ...
#
# Hash a stamp rather than a large database where one stands for it (build/grade/.grade.sha256).

.PHONY: all grade synth signoff ci FORCE
all: signoff

FORCE:

# long-life grade
GRADE_KIT := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_[STF][STF]_nldm_*)) \
  $(foreach sram,fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x256,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

build/grade/.grade.sha256: FORCE
	@$(STAMP) $@ flow/grade/grade.tcl constraints/long_life.sdc $(GRADE_KIT)

build/grade/libs.tcl: build/grade/.grade.sha256
	tclsh flow/grade/grade.tcl build/grade

grade: build/grade/libs.tcl

# synthesis
MAX_SLVT_PCT := 28
design_files = $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

define synth_level
build/$(1)/.synth.sha256: build/grade/libs.tcl FORCE
	@$$(STAMP) $$@ designs/$(1).json $$(call design_files,$(1)) flow/synth/synth.tcl flow/synth/abc_delay.script \
	  scripts/cell_counts.tcl build/grade/.grade.sha256

build/$(1)/1_synth.v: build/$(1)/.synth.sha256
	mkdir -p build/$(1)
	LEVEL=$(1) OUT_DIR=build/$(1) GRADE_DIR=build/grade TMPDIR=/tmp \
	  yosys -q -c flow/synth/synth.tcl -l build/$(1)/synth.log > /dev/null
	tclsh scripts/cell_counts.tcl $(1) build/$(1)/synth_stat.json $$(MAX_SLVT_PCT) | tee build/$(1)/synth_cells.rpt

synth-$(1): build/$(1)/1_synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVEL),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(LEVEL),synth-$(level))

# place and route, views and the checks of placed designs
-include flow/pnr.mk

# clock tree, routing, final database and hand-off views
-include flow/route.mk

# the project's own checks of the final layouts
-include scripts/own/checks.mk

# Murphi models, outside CI
-include murphi/model.mk

# sign-off, every level from a clean checkout
signoff: build/atu_slice/6_final.gds build/atu_top/6_final.gds
	signoff run signoff/atu_slice.toml -j $(NUM_THREADS)
	signoff run signoff/atu_top.toml -j $(NUM_THREADS)

# CI
# Sources, bench and mutants at both levels, the slice through global placement, and the constraints
# of each level on the earliest database that it has. The two levels' runs go side by side.
ci:
	signoff lock
	signoff run signoff/atu_slice.toml --only lock,design,bench,mutants -j $(NUM_THREADS) --out build/ci/atu_slice.bench & \
	  slice=$$!; \
	  signoff run signoff/atu_top.toml --only lock,design,bench,mutants -j $(NUM_THREADS) --out build/ci/atu_top.bench; \
	  wait $$slice
	$(MAKE) build/atu_slice/3_place.odb build/atu_top/1_synth.v
	signoff run signoff/atu_slice.toml --early build/atu_slice/3_place.odb -j 2 --out build/ci/atu_slice.early & \
	  slice=$$!; \
	  signoff run signoff/atu_top.toml --early build/atu_top/1_synth.v -j 2 --out build/ci/atu_top.early; \
	  wait $$slice
	$(MAKE) check-placed
