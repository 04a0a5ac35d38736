# Reference model, its check and the testbench case files

BUILD := ../build/model
CASES := ../tests/cases
CC := gcc
CFLAGS := -O2 -std=c11 -Wall -Wextra

.PHONY: all check cases clean

all: cases

$(BUILD):
	mkdir -p $@

$(BUILD)/check_model: check_model.c qra_model.c qra_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ check_model.c qra_model.c -lm

$(BUILD)/gen_cases: gen_cases.c qra_model.c qra_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ gen_cases.c qra_model.c

check: $(BUILD)/check_model
	$(BUILD)/check_model

# Write into a fresh folder first, so that a failed run leaves the old cases in place.
cases: check $(BUILD)/gen_cases
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases $(CASES)
	$(BUILD)/gen_cases $(BUILD)/cases
	rm -f $(CASES)/top_*.hex $(CASES)/tile_*.hex
	cp $(BUILD)/cases/*.hex $(CASES)/

clean:
	rm -rf $(BUILD)
