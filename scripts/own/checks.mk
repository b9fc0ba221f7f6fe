# Own checks of what signoff doesn't measure, included by the Makefile
#
#   make own-checks            every check on the final layouts, build/LEVEL/6_final.*
#   make own-checks-selftest   every check on its bad case in tests/cases, where each must report a miss
#   make own-NAME              one check, NAME from OWN_CHECKS
#   make coverage              signoff's coverage check on each level, over every bench run
#
# Each check prints FIGURE lines and writes its report under build/checks/NAME/.

OWN := scripts/own
OWN_PYTHON ?= python3
OWN_OUT := build/checks

# targets of the specification (the SLVT share is the Makefile's MAX_SLVT_PCT)
OWN_MAX_INSERTION_PS := 595
OWN_MAX_SKEW_PS := 100
OWN_MAX_CLOCK_SLEW_PS := 50
OWN_SLICE_UTILIZATION_PCT := 53
OWN_UTILIZATION_BAND := 3
OWN_TOP_ASPECT := 1.5
OWN_TOP_ASPECT_TOLERANCE_PCT := 2
OWN_MAX_CHANNEL_UM := 12

# final views of each level
own_netlist = build/$(1)/6_final.v
own_spef = build/$(1)/6_final.spef
own_odb = build/$(1)/6_final.odb
own_chains = build/$(1)/scan_chains.tsv
OWN_FLAT_LEVELS = --top atu_top --level atu_top=$(call own_netlist,atu_top),$(call own_spef,atu_top) \
  --level atu_slice=$(call own_netlist,atu_slice),$(call own_spef,atu_slice) --corners slow,fast
OWN_FLAT = $(OWN_FLAT_LEVELS) --sdc func=constraints/atu_top_func.sdc --sdc shift=constraints/atu_top_shift.sdc
# Flat timing reads the constraints that the top hands off, as its final session wrote them: their port
# delays count from the top's own registers (the reference pins that signoff's top resolves, the slices
# being blocks there), where the committed SDC read on the flat netlist would count them from the mean
# of every register, the slices' included. Their hold uncertainty on the slices' clock pins (the grade's
# late derate of the slice's own tree, which a view cannot carry) lands on hierarchical pins here, which
# sta leaves without effect: a session on run T's layout with those lines kept 10 ps on every hold check.
OWN_FLAT_TIMING = $(OWN_FLAT_LEVELS) --sdc func=build/atu_top/views/atu_top_func.sdc \
  --sdc shift=build/atu_top/views/atu_top_shift.sdc

OWN_CHECKS := scan-shift-atu_slice scan-shift-atu_top four-state flat-timing input-budgets clock-tree \
  floorplan-atu_slice floorplan-atu_top clock-layers-atu_slice clock-layers-atu_top

own_run.scan-shift-atu_slice = $(OWN_PYTHON) $(OWN)/scan_shift.py --level atu_slice \
  --netlist $(call own_netlist,atu_slice) --chains $(call own_chains,atu_slice)
own_run.scan-shift-atu_top = $(OWN_PYTHON) $(OWN)/scan_shift.py --level atu_top --netlist $(call own_netlist,atu_top) \
  --netlist $(call own_netlist,atu_slice) --chains $(call own_chains,atu_top) \
  --block-chains atu_slice=$(call own_chains,atu_slice)
own_run.four-state = $(OWN_PYTHON) $(OWN)/four_state.py
own_run.flat-timing = $(OWN_PYTHON) $(OWN)/flat_timing.py $(OWN_FLAT_TIMING)
# The slice's early input budgets, from its own functional SDC, against the earliest change that the
# flat top gives at each slice's pins, in the constraints that the top hands off (functional mode only:
# scripts/own/input_budgets.py says why).
own_run.input-budgets = $(OWN_PYTHON) $(OWN)/input_budgets.py $(OWN_FLAT_LEVELS) --block atu_slice \
  --mode func=build/atu_top/views/atu_top_func.sdc,constraints/atu_slice_func.sdc
own_run.clock-tree = $(OWN_PYTHON) $(OWN)/clock_tree.py $(OWN_FLAT) --clock core_clk \
  --max-insertion-ps $(OWN_MAX_INSERTION_PS) --max-skew-ps $(OWN_MAX_SKEW_PS) --max-slew-ps $(OWN_MAX_CLOCK_SLEW_PS)
own_run.floorplan-atu_slice = $(OWN_PYTHON) $(OWN)/floorplan_targets.py --level atu_slice \
  --database $(call own_odb,atu_slice) --max-slvt-pct $(MAX_SLVT_PCT) \
  --utilization-pct $(OWN_SLICE_UTILIZATION_PCT) --utilization-band $(OWN_UTILIZATION_BAND)
own_run.floorplan-atu_top = $(OWN_PYTHON) $(OWN)/floorplan_targets.py --level atu_top \
  --database $(call own_odb,atu_top) --max-slvt-pct $(MAX_SLVT_PCT) --aspect $(OWN_TOP_ASPECT) \
  --aspect-tolerance-pct $(OWN_TOP_ASPECT_TOLERANCE_PCT) --max-channel-um $(OWN_MAX_CHANNEL_UM)
own_run.clock-layers-atu_slice = $(OWN_PYTHON) $(OWN)/clock_layers.py --level atu_slice \
  --database $(call own_odb,atu_slice)
own_run.clock-layers-atu_top = $(OWN_PYTHON) $(OWN)/clock_layers.py --level atu_top \
  --database $(call own_odb,atu_top)

# bad cases, one for each script
OWN_CASES := tests/cases
OWN_SELF := $(OWN_OUT)/selftest
OWN_TINY = --top own_top --level own_top=$(OWN_CASES)/own_flat_timing/own_top.v,$(OWN_CASES)/own_flat_timing/own_top.spef \
  --level own_block=$(OWN_CASES)/own_flat_timing/own_block.v,$(OWN_CASES)/own_flat_timing/own_block.spef \
  --sdc func=$(OWN_CASES)/own_flat_timing/own_top.sdc --corners slow,fast

OWN_SELFTESTS := scan-shift four-state flat-timing flat-timing-partial input-budgets clock-tree floorplan \
  clock-layers clock-layers-gate

own_bad.scan-shift = $(OWN_PYTHON) $(OWN)/scan_shift.py --level own_scan_bad --clocks core_clk=1 \
  --netlist $(OWN_CASES)/own_scan_shift/netlist.v --chains $(OWN_CASES)/own_scan_shift/scan_chains.tsv \
  --out $(OWN_SELF)/scan_shift
own_bad.four-state = $(OWN_PYTHON) $(OWN)/four_state.py --top own_reset_bad \
  --files $(OWN_CASES)/own_four_state/own_reset_bad.sv --out $(OWN_SELF)/four_state
own_bad.flat-timing = $(OWN_PYTHON) $(OWN)/flat_timing.py $(OWN_TINY) --out $(OWN_SELF)/flat_timing
# Timing passes here, and the miss is the driver whose net the top's SPEF gives only in part. The
# annotation report lists that driver's missing loads indented below it.
own_bad.flat-timing-partial = $(OWN_PYTHON) $(OWN)/flat_timing.py --top own_partial_top \
  --level own_partial_top=$(OWN_CASES)/own_flat_partial/own_partial_top.v,$(OWN_CASES)/own_flat_partial/own_partial_top.spef \
  --level own_partial_block=$(OWN_CASES)/own_flat_partial/own_partial_block.v,$(OWN_CASES)/own_flat_partial/own_partial_block.spef \
  --sdc func=$(OWN_CASES)/own_flat_partial/own_partial_top.sdc --corners slow,fast --out $(OWN_SELF)/flat_timing_partial
# The block's flop is clocked six delay cells after the top's flop that drives its input, whose budget is 0 ps.
own_bad.input-budgets = $(OWN_PYTHON) $(OWN)/input_budgets.py --top own_top \
  --level own_top=$(OWN_CASES)/own_flat_timing/own_top.v,$(OWN_CASES)/own_flat_timing/own_top.spef \
  --level own_block=$(OWN_CASES)/own_flat_timing/own_block.v,$(OWN_CASES)/own_flat_timing/own_block.spef \
  --block own_block --corners slow,fast \
  --mode func=$(OWN_CASES)/own_flat_timing/own_top.sdc,$(OWN_CASES)/own_input_budgets/own_block.sdc \
  --out $(OWN_SELF)/input_budgets
own_bad.clock-tree = $(OWN_PYTHON) $(OWN)/clock_tree.py $(OWN_TINY) --clock clk \
  --max-insertion-ps $(OWN_MAX_INSERTION_PS) --max-skew-ps $(OWN_MAX_SKEW_PS) \
  --max-slew-ps $(OWN_MAX_CLOCK_SLEW_PS) --out $(OWN_SELF)/clock_tree
own_bad.floorplan = $(OWN_PYTHON) $(OWN)/floorplan_targets.py --level own_floorplan_bad \
  --database $(OWN_CASES)/own_floorplan/own_floorplan_bad.def --lef $(OWN_CASES)/own_floorplan/own_block.lef \
  --max-slvt-pct $(MAX_SLVT_PCT) --utilization-pct $(OWN_SLICE_UTILIZATION_PCT) --aspect $(OWN_TOP_ASPECT) \
  --max-channel-um $(OWN_MAX_CHANNEL_UM) --out $(OWN_SELF)/floorplan
own_bad.clock-layers = $(OWN_PYTHON) $(OWN)/clock_layers.py --level own_clock_bad \
  --database $(OWN_CASES)/own_clock_layers/own_clock_bad.def --trunk-layers M5,M6 --clocks core_clk \
  --out $(OWN_SELF)/clock_layers
# A net that feeds a clock gate beside its registers is a trunk, so its M2 and M3 wire must be caught.
own_bad.clock-layers-gate = $(OWN_PYTHON) $(OWN)/clock_layers.py --level own_clock_gate_bad \
  --database $(OWN_CASES)/own_clock_layers/own_clock_gate_bad.def --trunk-layers M5,M6 --clocks core_clk \
  --out $(OWN_SELF)/clock_layers

.PHONY: own-checks own-checks-selftest $(addprefix own-,$(OWN_CHECKS)) $(addprefix own-selftest-,$(OWN_SELFTESTS))

# Every check runs, and the target fails if any of them missed or could not run.
own-checks:
	@failed=""; $(foreach name,$(OWN_CHECKS),echo "== $(name)"; $(own_run.$(name)) || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# A bad case passes only when its check reports a miss, so a check that passes everything or crashes is caught.
own-checks-selftest:
	@failed=""; $(foreach name,$(OWN_SELFTESTS),echo "== $(name)"; \
	  $(OWN)/expect_miss.sh $(OWN_SELF)/$(name).log $(own_bad.$(name)) || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "own checks not caught by their bad cases:$$failed"; exit 1; fi

$(foreach name,$(OWN_CHECKS),$(eval own-$(name): ; $$(own_run.$(name))))
$(foreach name,$(OWN_SELFTESTS),$(eval own-selftest-$(name): ; $(OWN)/expect_miss.sh $(OWN_SELF)/$(name).log $$(own_bad.$(name))))

# Line and branch coverage of the RTL is signoff's own check, so it is run here and not rewritten. It
# reads the bench runs from the level's design file, and fails under 90 % of lines or of branches.
coverage:
	@failed=""; for level in $(LEVEL); do \
	  signoff run signoff/$$level.toml --only coverage -v -j $(NUM_THREADS) --out $(OWN_OUT)/coverage/$$level \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "coverage failed:$$failed"; exit 1; fi

.PHONY: coverage
