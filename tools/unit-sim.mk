# Unit tests in poppy, four-state, on the file lists of tb/unit/unit.mk

POPPY_UNIT := poppy sim --timescale 1ns/1ps

.PHONY: unit-sim

unit-sim:
	$(if $(UNIT_SRAM_FILES),,$(error unit-sim needs tb/unit/unit.mk included))
	$(POPPY_UNIT) --top msc_sram_tb $(UNIT_SRAM_FILES)
	$(POPPY_UNIT) --top msc_clock_gate_tb $(UNIT_CLOCK_GATE_FILES)
