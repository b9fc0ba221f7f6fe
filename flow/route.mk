# Clock tree, routing, final database and hand-off views, included by the Makefile
#
#   make cts-LEVEL     build/LEVEL/4_cts.odb and 4_cts.rpt
#   make route-LEVEL   build/LEVEL/5_1_grt.odb, 5_route.odb and their reports
#   make eco-LEVEL     build/LEVEL/5_2_eco.odb to 5_5_eco.odb, four rounds of repair of the routed
#                      database
#   make final-LEVEL   build/LEVEL/6_final.odb, .def, .v, .gds, .spef and pictures
#   make views-LEVEL   build/LEVEL/views/: LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, DEF, SDC by mode
#
# The top reads the routed slice through its views, one Liberty file a corner.

SLICE_VIEWS := build/atu_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/atu_slice_ss.lib $(SLICE_VIEWS)/atu_slice_tt.lib $(SLICE_VIEWS)/atu_slice_ff.lib \
  $(SLICE_VIEWS)/atu_slice.gds

# The top's flow times the slices at SS with a copy of their view whose setup constraints carry the
# grade (scripts/handoff/graded_liberty.py --side setup). The SDC grades a view's delay arcs but none of
# its timing checks, so through the nominal view setup at a slice's inputs read up to 56 ps better than
# flat timing (run Y: u_slice3/cfg_addr[6], +52.5 ps through the view and -3.4 ps flat, behind two of
# the slice's own hold buffers). The copy is the flow's alone: the top's views, the hand-off and
# sign-off read the nominal view.
SLICE_SETUP_LIB := build/atu_slice/atu_slice_ss_setup.lib

route_env = $(call pnr_env,$(1)) $(if $(filter atu_top,$(1)),BLOCK_LEFS=$(SLICE_VIEWS)/atu_slice.lef \
  BLOCK_LIBS_SLOW=$(SLICE_SETUP_LIB) BLOCK_LIBS_TYPICAL=$(SLICE_VIEWS)/atu_slice_tt.lib \
  BLOCK_LIBS_FAST=$(SLICE_VIEWS)/atu_slice_ff.lib BLOCK_GDS=$(SLICE_VIEWS)/atu_slice.gds)

route_common = $(call pnr_common,$(1)) build/grade/cts.tcl $(PNR)/corners.tcl $(PNR)/report_stage.tcl \
  $(if $(filter atu_top,$(1)),build/atu_slice/.views.sha256 $(SLICE_SETUP_LIB))

route_picture = $(PYTHON_EXE) $(PNR)/picture.py build/$(1)/$(2).def build/$(1)/$(2).png $(PLATFORM_DIR) \
  $(if $(filter atu_top,$(1)),$(SLICE_VIEWS)/atu_slice.lef)
clock_picture = $(PYTHON_EXE) $(PNR)/picture_clock.py build/$(1)/$(2).def build/$(1)/$(2)_clock.png $(PLATFORM_DIR) \
  $(if $(filter atu_top,$(1)),$(SLICE_VIEWS)/atu_slice.lef)

# Levels whose final database starts from the post-route repair (make eco-LEVEL) rather than from
# 5_route.odb
# The repair runs four times, because its own reroute moves the slack and the slews: run F's slice
# sized to +5.2 ps and routed to -7.9 ps, and a second round from there came to +4.6 ps.
ECO_LEVELS ?= atu_slice atu_top
routed_db = build/$(1)/$(if $(filter $(1),$(ECO_LEVELS)),5_5_eco,5_route).odb
routed_stamp = build/$(1)/.$(if $(filter $(1),$(ECO_LEVELS)),eco4,route).sha256

define route_level
# clock tree, and repair at SS and FF
build/$(1)/.cts.sha256: build/$(1)/3_place.odb $(if $(filter atu_top,$(1)),$(SLICE_VIEWS)/atu_slice.lef $(SLICE_SETUP_LIB)) FORCE
	@$$(STAMP) $$@ build/$(1)/.place.sha256 $$(call route_common,$(1)) $(PNR)/cts.tcl \
	  $(addprefix $(PNR)/cts/,groups.tcl split.tcl branches.tcl sinks.tcl tree.tcl gates.tcl balance.tcl rounds.tcl slew.tcl \
	    repair.tcl) \
	  $(PNR)/scan_reorder.tcl $(PNR)/scan_procs.tcl

build/$(1)/4_cts.odb: build/$(1)/.cts.sha256
	{ $$(call route_env,$(1)) $$(OPENROAD) $(PNR)/cts.tcl $(if $(filter atu_top,$(1)),&& \
	  $$(call route_env,$(1)) CTS_RESUME=1 $$(OPENROAD) $(PNR)/cts.tcl); } 2>&1 | tee build/$(1)/4_cts.log
	cat build/$(1)/4_cts.rpt

cts-$(1): build/$(1)/4_cts.odb

# global route, repair, detailed route
build/$(1)/.route.sha256: build/$(1)/4_cts.odb FORCE
	@$$(STAMP) $$@ build/$(1)/.cts.sha256 $$(call route_common,$(1)) $(PNR)/route.tcl -t "threads=$$(call level_threads,$(1))"

build/$(1)/5_route.odb: build/$(1)/.route.sha256
	$$(call route_env,$(1)) $$(OPENROAD) $(PNR)/route.tcl 2>&1 | tee build/$(1)/5_route.log
	cat build/$(1)/5_1_grt.rpt build/$(1)/5_route.rpt

route-$(1): build/$(1)/5_route.odb

# post-route repair of slew, setup and hold, with its own detailed route
build/$(1)/.eco.sha256: build/$(1)/5_route.odb FORCE
	@$$(STAMP) $$@ build/$(1)/.route.sha256 $$(call route_common,$(1)) $(PNR)/eco.tcl $(PNR)/eco_round.sh $(PNR)/cts/split.tcl -t "threads=$$(call level_threads,$(1))"

build/$(1)/5_2_eco.odb: build/$(1)/.eco.sha256
	$$(call route_env,$(1)) $(PNR)/eco_round.sh $$(OPENROAD) $(PNR)/eco.tcl 2>&1 | tee build/$(1)/5_2_eco.log
	cat build/$(1)/5_2_eco.rpt

# second round, from the first round's database and extraction
build/$(1)/.eco2.sha256: build/$(1)/5_2_eco.odb FORCE
	@$$(STAMP) $$@ build/$(1)/.eco.sha256 $$(call route_common,$(1)) $(PNR)/eco.tcl $(PNR)/eco_round.sh $(PNR)/cts/split.tcl -t "threads=$$(call level_threads,$(1))"

build/$(1)/5_3_eco.odb: build/$(1)/.eco2.sha256
	$$(call route_env,$(1)) ECO_FROM=5_2_eco ECO_TO=5_3_eco $(PNR)/eco_round.sh $$(OPENROAD) $(PNR)/eco.tcl 2>&1 | tee build/$(1)/5_3_eco.log
	cat build/$(1)/5_3_eco.rpt

# third round
# Run N's slice left two slews after the second round, on a net whose driver reached its largest size
# only in that round's last sizing, after the step that splits such nets.
build/$(1)/.eco3.sha256: build/$(1)/5_3_eco.odb FORCE
	@$$(STAMP) $$@ build/$(1)/.eco2.sha256 $$(call route_common,$(1)) $(PNR)/eco.tcl $(PNR)/eco_round.sh $(PNR)/cts/split.tcl -t "threads=$$(call level_threads,$(1))"

build/$(1)/5_4_eco.odb: build/$(1)/.eco3.sha256
	$$(call route_env,$(1)) ECO_FROM=5_3_eco ECO_TO=5_4_eco $(PNR)/eco_round.sh $$(OPENROAD) $(PNR)/eco.tcl 2>&1 | tee build/$(1)/5_4_eco.log
	cat build/$(1)/5_4_eco.rpt

# fourth round
# Run N's slice kept one slew after the third round (_46917_/A1, 80.7 ps at SS), on the net of the
# buffer that the third round had put before a split net's farther loads: each round's reroute leaves
# fewer nets to repair (run N: 5, then 1), so one more round reads what the last one left.
build/$(1)/.eco4.sha256: build/$(1)/5_4_eco.odb FORCE
	@$$(STAMP) $$@ build/$(1)/.eco3.sha256 $$(call route_common,$(1)) $(PNR)/eco.tcl $(PNR)/eco_round.sh $(PNR)/cts/split.tcl -t "threads=$$(call level_threads,$(1))"

build/$(1)/5_5_eco.odb: build/$(1)/.eco4.sha256
	$$(call route_env,$(1)) ECO_FROM=5_4_eco ECO_TO=5_5_eco $(PNR)/eco_round.sh $$(OPENROAD) $(PNR)/eco.tcl 2>&1 | tee build/$(1)/5_5_eco.log
	cat build/$(1)/5_5_eco.rpt

eco-$(1): build/$(1)/5_5_eco.odb

# fill, final database, DEF, netlist, GDS and parasitics
build/$(1)/.final.sha256: $(call routed_db,$(1)) FORCE
	@$$(STAMP) $$@ $(call routed_stamp,$(1)) $$(call route_common,$(1)) $(PNR)/final.tcl

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.gds build/$(1)/6_final.spef &: \
  build/$(1)/.final.sha256
	$$(call route_env,$(1)) $(if $(filter $(1),$(ECO_LEVELS)),ROUTED_DB=$(call routed_db,$(1))) \
	  $$(OPENROAD) $(PNR)/final.tcl 2>&1 | tee build/$(1)/6_final.log
	$$(call route_picture,$(1),6_final)
	$$(call clock_picture,$(1),6_final)
	cat build/$(1)/6_final.rpt

final-$(1): build/$(1)/6_final.gds

# hand-off views, one kind a session
build/$(1)/.views.sha256: build/$(1)/6_final.gds FORCE
	@$$(STAMP) $$@ build/$(1)/.final.sha256 $$(call route_common,$(1)) $(PNR)/views.tcl \
	  constraints/$(1)_shift.sdc

build/$(1)/views/$(1).lef: build/$(1)/.views.sha256
	mkdir -p build/$(1)/views
	for view in lef func shift slow typical fast; do \
	  $$(call route_env,$(1)) $(if $(filter atu_top,$(1)),BLOCK_LIBS_SLOW=$(SLICE_VIEWS)/atu_slice_ss.lib) \
	    VIEW=$$$$view $$(OPENROAD) $(PNR)/views.tcl > build/$(1)/views/$$$$view.log 2>&1 \
	    || { tail -20 build/$(1)/views/$$$$view.log; exit 1; }; \
	done
	ls -l build/$(1)/views

views-$(1): build/$(1)/views/$(1).lef

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) views-$(1)
endef
$(foreach level,$(LEVEL),$(eval $(call route_level,$(level))))

$(SLICE_VIEW_FILES): build/atu_slice/views/atu_slice.lef

$(SLICE_SETUP_LIB): $(SLICE_VIEWS)/atu_slice_ss.lib constraints/long_life.sdc scripts/handoff/graded_liberty.py
	$(OWN_PYTHON) scripts/handoff/graded_liberty.py --nominal $(SLICE_VIEWS)/atu_slice_ss.lib \
	  --grade constraints/long_life.sdc --side setup --out $@
