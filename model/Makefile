CC = gcc
CFLAGS = -O2 -std=c11 -Wall -Wextra
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1
MODEL_BUILD ?= ../build/model
CASES ?= ../tests/cases
DRIVER = $(MODEL_BUILD)/thc_run

all: cases

driver: $(DRIVER)

$(DRIVER): thc_run.c thc_model.c thc_model.h thc_tables.h
	mkdir -p $(MODEL_BUILD)
	$(CC) $(CFLAGS) -o $@ thc_run.c thc_model.c

cases: $(DRIVER) gen_cases.py
	$(PYTHON) gen_cases.py --driver $(DRIVER) --out $(CASES)

check: check-cases check-convergence

check-convergence: $(DRIVER)
	$(PYTHON) check_convergence.py --driver $(DRIVER) --cases $(CASES)

check-cases: $(DRIVER)
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) gen_cases.py --driver $(DRIVER) --out $(MODEL_BUILD)/cases > /dev/null
	diff -r -q $(MODEL_BUILD)/cases $(CASES)

# the first writeback without its 2^m scale must fail R1 and R7, and two lanes must fail the workload
check-bad: $(DRIVER)
	$(PYTHON) check_convergence.py --driver $(DRIVER) --unscaled-first --only r1 r7 > $(MODEL_BUILD)/bad_first.txt; \
	    test $$? -eq 1
	cat $(MODEL_BUILD)/bad_first.txt
	grep -q "^R1 FAIL" $(MODEL_BUILD)/bad_first.txt
	grep -q "^R7 FAIL" $(MODEL_BUILD)/bad_first.txt
	$(PYTHON) check_convergence.py --driver $(DRIVER) --cases $(CASES) --lanes 2 --only workload \
	    > $(MODEL_BUILD)/bad_lanes.txt; test $$? -eq 1
	cat $(MODEL_BUILD)/bad_lanes.txt
	grep -q "^workload FAIL" $(MODEL_BUILD)/bad_lanes.txt

clean:
	rm -rf $(MODEL_BUILD)

.PHONY: all driver cases check check-convergence check-cases check-bad clean
