# Unit tests of the SRAM models and the clock gate wrapper

BUILD ?= build
UNIT_BUILD := $(BUILD)/unit
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps

# The kit's sequential cell models hold the ICG cells.
UNIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNIT_SRAM_FILES := \
  sram/fakeram_256x128.v \
  sram/fakeram7_128x64.v \
  sram/fakeregfile_128x64.v \
  rtl/msc_sram_data.v \
  rtl/msc_sram_tag.v \
  rtl/msc_sram_rowtable.v \
  tb/unit/msc_sram_tb.sv

UNIT_CLOCK_GATE_FILES := \
  rtl/msc_clock_gate.v \
  tb/unit/msc_clock_gate_tb.sv \
  $(UNIT_CELL_MODELS)

.PHONY: unit unit-sram unit-clock-gate

unit: unit-sram unit-clock-gate

unit-sram: $(UNIT_BUILD)/msc_sram_tb/Vmsc_sram_tb
	$< +verilator+quiet

unit-clock-gate: $(UNIT_BUILD)/msc_clock_gate_tb/Vmsc_clock_gate_tb
	$< +verilator+quiet

$(UNIT_BUILD)/msc_sram_tb/Vmsc_sram_tb: $(UNIT_SRAM_FILES)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module msc_sram_tb -Mdir $(@D) $^

# Verilator ignores the specify blocks of the cell models and warns about each one.
$(UNIT_BUILD)/msc_clock_gate_tb/Vmsc_clock_gate_tb: $(UNIT_CLOCK_GATE_FILES)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) -Wno-SPECIFYIGN --top-module msc_clock_gate_tb -Mdir $(@D) $^
