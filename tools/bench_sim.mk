# testbench runs in Poppy, which compiles and runs in one step and keeps its build in the cache folder
POPPY ?= poppy

.PHONY: bench-poppy

bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	python3 tests/run_bench.py --logs $(BENCH_DIR)/poppy --period $(BENCH_PERIOD_NS) \
	  --command "$(POPPY) sim --top vmu_tb --timescale 1ns/1ps --build-threads $(BENCH_THREADS) \
	  --cache $(BENCH_DIR)/poppy/cache $(BENCH_RTL) $(BENCH_TB)"
