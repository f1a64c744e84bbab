ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/tables/unit
RTL := $(ROOT)/rtl
UNIT := $(ROOT)/tests/unit
VFLAGS := --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps

SECDED := $(RTL)/secded_encode.sv $(RTL)/secded_decode.sv
ENGINE := $(RTL)/ssr_pkg.sv $(SECDED) $(RTL)/table_engine.sv $(UNIT)/table_macro_model.sv
RESTORE := $(RTL)/ssr_pkg.sv $(RTL)/vote3.sv $(RTL)/tmr_restore.sv $(UNIT)/restore_copy_model.sv
VOTE := $(RTL)/vote3.sv $(RTL)/tmr_vote.sv

KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ENGINE_KIT := $(RTL)/ssr_pkg.sv $(SECDED) $(RTL)/table_engine.sv $(RTL)/sram_1024x64.sv \
              $(KIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCHES := tb_secded tb_table_engine tb_tmr_restore tb_tmr_vote

.PHONY: tables-unit $(BENCHES:%=run-%) run-tb_table_engine-collide run-tb_table_engine-kit
.SECONDARY:

tables-unit: $(BENCHES:%=run-%) run-tb_table_engine-collide run-tb_table_engine-kit

$(BUILD)/tb_secded/bench: $(SECDED) $(UNIT)/tb_secded.sv
$(BUILD)/tb_table_engine/bench: $(ENGINE) $(UNIT)/tb_table_engine.sv
$(BUILD)/tb_tmr_restore/bench: $(RESTORE) $(UNIT)/tb_tmr_restore.sv
$(BUILD)/tb_tmr_vote/bench: $(VOTE) $(UNIT)/tb_tmr_vote.sv

$(BENCHES:%=$(BUILD)/%/bench): $(BUILD)/%/bench:
	@mkdir -p $(BUILD)/$*
	timeout 900 verilator $(VFLAGS) --top-module $* -Mdir $(BUILD)/$* -o bench $^ > $(BUILD)/$*/build.log 2>&1 || { tail -20 $(BUILD)/$*/build.log; exit 1; }

$(BENCHES:%=run-%): run-%: $(BUILD)/%/bench
	@timeout 300 $< > $(BUILD)/$*/run.log 2>&1 || { grep -v "^- " $(BUILD)/$*/run.log | tail -20; echo "$*: FAIL"; exit 1; }
	@grep -E "^[a-z_]+: [0-9]+ passed, 0 failed$$" $(BUILD)/$*/run.log || { echo "$*: no result line"; exit 1; }

# a request and a debug access in one cycle must trip the engine's own assertion
run-tb_table_engine-collide: $(BUILD)/tb_table_engine/bench
	@if timeout 300 $< +collide > $(BUILD)/tb_table_engine/collide.log 2>&1; then echo "collision was not caught"; exit 1; fi
	@grep -q "Assertion failed in tb_table_engine.u_dut" $(BUILD)/tb_table_engine/collide.log || { echo "collision run failed for another reason"; exit 1; }
	@echo "table_engine: collision caught by its assertion"

# the same bench through the SRAM wrapper and the kit's functional macro model
$(BUILD)/tb_table_engine_kit/bench: $(ENGINE_KIT) $(UNIT)/tb_table_engine.sv
	@test -f $(KIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v || { echo "kit SRAM model not found under PDK_ROOT"; exit 1; }
	@mkdir -p $(BUILD)/tb_table_engine_kit
	timeout 900 verilator $(VFLAGS) -DKIT_SRAM -DFUNCTIONAL -Wno-lint -Wno-style --top-module tb_table_engine -Mdir $(BUILD)/tb_table_engine_kit -o bench $^ > $(BUILD)/tb_table_engine_kit/build.log 2>&1 || { tail -20 $(BUILD)/tb_table_engine_kit/build.log; exit 1; }

run-tb_table_engine-kit: $(BUILD)/tb_table_engine_kit/bench
	@timeout 300 $< > $(BUILD)/tb_table_engine_kit/run.log 2>&1 || { grep -v "^- " $(BUILD)/tb_table_engine_kit/run.log | tail -20; echo "tb_table_engine with the kit model: FAIL"; exit 1; }
	@grep -E "^table_engine: [0-9]+ passed, 0 failed$$" $(BUILD)/tb_table_engine_kit/run.log | sed 's/^table_engine:/table_engine with the kit model:/' || { echo "tb_table_engine with the kit model: no result line"; exit 1; }
