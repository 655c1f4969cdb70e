SIM_DIR     := build/tb
SIM_THREADS := 4
SIM_PERIOD  := 0.941

# Source folders, which the ECO points at its patched copy
SIM_RTL_DIR   := rtl
SIM_MODEL_DIR := model
SIM_TB_DIR    := tb
SIM_RTL     := $(sort $(wildcard $(SIM_RTL_DIR)/*.v)) $(sort $(wildcard sim/*.v))
SIM_BENCH   := $(SIM_MODEL_DIR)/mdp_model_pkg.sv $(SIM_TB_DIR)/mdp_slice_test_pkg.sv $(SIM_TB_DIR)/mdp_slice_tb.sv

# One run a word, commas between its plusargs
SIM_RUNS := test=workload test=credits test=pairing test=forwarding test=rows test=config test=gates \
            test=reset test=random,seed=1 test=random,seed=2

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style
POPPY_FLAGS     := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy

# Runs every bench run with one simulator command given as $(1), then prints the run times.
# A run passes on exit 0 with BENCH PASS as its last line, the simulator's own trailer aside.
define sim_runs
	@mkdir -p $(SIM_DIR)/$(2)
	@failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$(2)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(1) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %6d ms\n' $$run $$verdict $$ms; \
	done; \
	printf '%-22s %-5s %6d ms\n' total "" $$total; \
	exit $$failed
endef

.PHONY: bench bench-poppy model-test xcheck

$(SIM_DIR)/verilator/mdp_slice_tb: $(SIM_BENCH) $(SIM_RTL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module mdp_slice_tb -Mdir $(SIM_DIR)/verilator -o mdp_slice_tb $^

bench: $(SIM_DIR)/verilator/mdp_slice_tb
	$(call sim_runs,$<,logs)

bench-poppy:
	$(call sim_runs,poppy sim $(POPPY_FLAGS) --top mdp_slice_tb --seed 1 $(SIM_BENCH) $(SIM_RTL),poppy-logs)

$(SIM_DIR)/model/mdp_model_test: $(SIM_MODEL_DIR)/mdp_model_pkg.sv $(SIM_MODEL_DIR)/mdp_model_test.sv
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module mdp_model_test -Mdir $(SIM_DIR)/model -o mdp_model_test $^

model-test: $(SIM_DIR)/model/mdp_model_test
	$<

xcheck:
	poppy sim $(POPPY_FLAGS) --top mdp_slice_xcheck_tb $(SIM_TB_DIR)/mdp_slice_xcheck_tb.sv $(SIM_RTL)
