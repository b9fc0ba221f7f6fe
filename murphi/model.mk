# Murphi models of the slice's ordering and replay rules, checked with rumur outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
MODEL_RUNS := messages messages-one-slot pipeline pipeline-one-slot

MODEL_KEEP := $(foreach run,$(MODEL_RUNS),$(addprefix $(MODEL_BUILD)/$(run),.m .c .verifier))

.PHONY: model
.SECONDARY: $(MODEL_KEEP)
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

# One-slot copies reach the R1 case with three queue entries
$(MODEL_BUILD)/messages.m $(MODEL_BUILD)/pipeline.m: $(MODEL_BUILD)/%.m: murphi/%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/messages-one-slot.m: murphi/messages.m
	mkdir -p $(@D)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 1;/' -e 's/^  PAGES: 3;/  PAGES: 2;/' $< > $@

$(MODEL_BUILD)/pipeline-one-slot.m: murphi/pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 1;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) /usr/bin/time -f 'wall %e s, max rss %M kB' ./$< > $@.part 2>&1 \
	  || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	@echo "$*: $$(grep -A2 '^State Space Explored' $@ | tail -n 1 | sed 's/^[[:space:]]*//'), $$(tail -n 1 $@)"
