# Murphi models of the slice's ordering and replay rules, run outside CI

MODEL_DIR := build/model
MODEL_THREADS := 4
MODELS := messages pipeline

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	/usr/bin/time -v ./$< > $@.tmp 2>&1
	mv $@.tmp $@
	grep -A3 '^State Space Explored' $@
