# Hand-off of each level, included by the Makefile
#
#   make handoff          build/handoff/LEVEL/ for both levels, each with MANIFEST.tsv
#   make handoff-LEVEL    one level
#
# HANDOFF_FROM names another finished build to collect from. The views are then taken as they stand
# there and are not rebuilt.

HANDOFF := build/handoff
HANDOFF_FROM ?= build

# The clock layer report goes out whatever its verdict, and own-checks judges it. Exit status 1 is a
# miss, while any other failure means that the report could not be made, which stops the hand-off.
define handoff_level
handoff-$(1): $(if $(filter build,$(HANDOFF_FROM)),views-$(1))
	status=0; $$(OWN_PYTHON) $$(OWN)/clock_layers.py --level $(1) --database $(HANDOFF_FROM)/$(1)/6_final.odb \
	  --grade $(HANDOFF_FROM)/grade/cts.tcl --out $$(OWN_OUT)/handoff_clock_layers > /dev/null || status=$$$$?; \
	if [ $$$$status -gt 1 ]; then cat $$(OWN_OUT)/handoff_clock_layers/$(1)/report.txt; exit 1; fi
	$$(OWN_PYTHON) scripts/handoff/collect.py --level $(1) --build $(HANDOFF_FROM) --out $(HANDOFF)/$(1) \
	  --clock-report $$(OWN_OUT)/handoff_clock_layers/$(1)/report.txt

.PHONY: handoff-$(1)
endef
$(foreach level,$(LEVEL),$(eval $(call handoff_level,$(level))))

handoff: $(foreach level,$(LEVEL),handoff-$(level))

.PHONY: handoff

# The graded views' generator on the slice's abstract model (every side must be written), and on a copy
# without its max_clock_tree_path arc, which it must refuse.
HANDOFF_TEST := build/handoff_selftest
handoff-selftest: build/atu_slice/atu_slice_ss.lib
	rm -rf $(HANDOFF_TEST); mkdir -p $(HANDOFF_TEST)
	for side in late early setup; do \
	  $(OWN_PYTHON) scripts/handoff/graded_liberty.py --nominal build/atu_slice/atu_slice_ss.lib \
	    --grade constraints/long_life.sdc --side $$side --out $(HANDOFF_TEST)/atu_slice_ss_$$side.lib || exit 1; \
	done
	grep -v max_clock_tree_path build/atu_slice/atu_slice_ss.lib > $(HANDOFF_TEST)/bad_ss.lib
	status=0; $(OWN_PYTHON) scripts/handoff/graded_liberty.py --nominal $(HANDOFF_TEST)/bad_ss.lib \
	  --grade constraints/long_life.sdc --side late --out $(HANDOFF_TEST)/bad_late.lib || status=$$?; \
	if [ $$status -ne 1 ]; then echo "graded_liberty.py gave status $$status on a model without its clock tree path"; exit 1; fi; \
	echo "graded_liberty.py refused the model without its clock tree path, as it must"

.PHONY: handoff-selftest
