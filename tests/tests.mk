# testbench of vmu_top and the reference model's own tests

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.25

BENCH_RTL = rtl/vmu_pkg.sv $(filter-out rtl/vmu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard tests/models/*.sv))
BENCH_TB = tests/vmu_tb_pkg.sv tests/axi_memory.sv tests/apb_master.sv tests/vmu_tb.sv
# bound into every bank by these builds only, since they name the bank's internal signals
BENCH_CHECKS = tests/vmu_bank_checks.sv

.PHONY: bench bench-build model-test

$(BENCH_DIR)/obj/vmu_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --top-module vmu_tb -Wno-fatal --timescale 1ns/1ps \
	  -Mdir $(BENCH_DIR)/obj -o vmu_tb $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/vmu_tb

# every run of the design description, one after the other so that each time is its own
bench: $(BENCH_DIR)/obj/vmu_tb
	python3 tests/run_bench.py --command $(BENCH_DIR)/obj/vmu_tb --logs $(BENCH_DIR) --period $(BENCH_PERIOD_NS) \
	  --extra +bank_checks

# the same runs in the four-state simulator, from tools/
-include tools/bench_sim.mk

model-test:
	python3 -m pytest -q tests/test_model.py tests/test_cases.py
