# ============================================================================
# tests.mk : testbench build and the project's own simulation tests
# ============================================================================

TB_BUILD    := $(or $(BUILD),build)/tb
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TB_THREADS  ?= 4

TB_RTL      := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
TB_FILES    := tb/cct_tb_stream.sv tb/cct_tb_wave.sv tb/cct_tb_port_rules.sv tb/cct_tb.sv

# The probe is bound inside the APB bridge. The sign-off bench may not reach
# inside the design, so it builds without the probe, and only make bench
# checks the bridge's core-ready flag.
TB_PROBES   := tb/cct_tb_apb_probe.sv
TB_MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Runs of the testbench, one per line of the design description; commas
# stand for spaces
BENCH_RUNS  ?= +test=workload \
               +test=mbist \
               +test=random \
               +test=directed \
               +test=reset_core,+verilator+rand+reset+2,+verilator+seed+11 \
               +test=reset_apb,+verilator+rand+reset+2,+verilator+seed+12 \
               +test=reset_both,+verilator+rand+reset+2,+verilator+seed+13 \
               +test=reset_cdc,+verilator+rand+reset+2,+verilator+seed+14 \
               +test=backpressure \
               +test=exhaust \
               +test=boundary \
               +test=idle

comma := ,

.PHONY: bench rates tests mbist_fault reset_x

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

# The kit's SRAM models print every access; the copies are quiet.
$(TB_BUILD)/models/%.v: $(SRAM_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

TB_MODEL_FILES := $(TB_MACROS:%=$(TB_BUILD)/models/%.v)
TB_CELL_FILES  := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

VERILATE = verilator --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) \
           -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-MODDUP \
           -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

$(TB_BUILD)/obj/bench: $(TB_RTL) $(TB_FILES) $(TB_PROBES) $(TB_MODEL_FILES)
	$(VERILATE) --top-module cct_tb -o bench --Mdir $(@D) $(TB_CELL_FILES) $(TB_MODEL_FILES) $(TB_RTL) $(TB_FILES) $(TB_PROBES) \
	  > $(TB_BUILD)/build.log 2>&1 || { tail -20 $(TB_BUILD)/build.log; exit 1; }

# Every run from the project's root, as the sign-off runs them; TEST=name
# runs one
bench: $(TB_BUILD)/obj/bench
	@passed=0; failed=0; \
	for run in $(if $(TEST),+test=$(TEST),$(BENCH_RUNS)); do \
	  name=$${run%%,*}; name=$${name#+test=}; \
	  timeout 300 $(TB_BUILD)/obj/bench $$(echo $$run | tr '$(comma)' ' ') +period_ns=9.615 > $(TB_BUILD)/$$name.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/$$name.log | tail -1 || true); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(TB_BUILD)/$$name.log || true); \
	  grep '^FIGURE' $(TB_BUILD)/$$name.log || true; \
	  if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	    grep -m 5 '^ERROR' $(TB_BUILD)/$$name.log || tail -3 $(TB_BUILD)/$$name.log; fi; \
	  printf '%-14s %-11s %s s\n' $$name "$${verdict:-NO VERDICT}" "$${seconds:-?}"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Rate loads
# ----------------------------------------------------------------------------

# The single-quadrant rate loads of specification section 5 are written to
# the build folder by the case generator and run on the testbench, and each
# kind's lowest rate is held to its figure in tests/rates/figures.txt. Each
# set of logs under tests/rates/bad must fail that check first.
RATE_BUILD := $(TB_BUILD)/rates
RATE_JOBS  ?= 4

rates: $(TB_BUILD)/obj/bench
	rm -rf $(RATE_BUILD)
	mkdir -p $(RATE_BUILD)/cases
	@for bad in tests/rates/bad/*/; do \
	  if $(PYTHON) tests/rates/rates.py check --logs $$bad --figures $$bad/figures.txt > $(RATE_BUILD)/bad.log 2>&1; then \
	    echo "ERROR the figure check passed the bad logs of $$bad"; exit 1; \
	  fi; \
	  echo "bad logs $$bad: $$(tail -1 $(RATE_BUILD)/bad.log)"; \
	done
	$(PYTHON) model/cct_cases.py --out $(RATE_BUILD)/cases --rates > $(RATE_BUILD)/cases.log
	$(PYTHON) tests/rates/rates.py run --bench $(TB_BUILD)/obj/bench --cases $(RATE_BUILD)/cases \
	  --logs $(RATE_BUILD)/logs --figures tests/rates/figures.txt --jobs $(RATE_JOBS)

# ----------------------------------------------------------------------------
# Tests outside the testbench
# ----------------------------------------------------------------------------

tests: mbist_fault reset_x

MBIST_FAULT_CASES ?= tests/mbist_fault/cases.txt

mbist_fault:
	BUILD_DIR=$(TB_BUILD)/mbist_fault CELL_FILES="$(TB_CELL_FILES)" \
	RTL_FILES="$(TB_RTL)" \
	VERILATE="$(VERILATE)" \
	  bash tests/mbist_fault/run.sh $(MBIST_FAULT_CASES)

RESET_X_CASES ?= tests/reset_x/cases.txt

reset_x: $(TB_MODEL_FILES)
	BUILD_DIR=$(TB_BUILD)/reset_x CELL_FILES="$(TB_CELL_FILES)" MODEL_FILES="$(TB_MODEL_FILES)" \
	RTL_FILES="$(TB_RTL)" \
	  bash tools/sim/reset_x.sh $(RESET_X_CASES)
