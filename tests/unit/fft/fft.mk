# FFT engine unit test and lint

FFT_UNIT_DIR := tests/unit/fft
FFT_UNIT_OUT ?= $(BUILD)/unit/fft
FFT_UNIT_RTL ?= rtl
FFT_UNIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
FFT_UNIT_SOURCES := \
  $(FFT_UNIT_DIR)/tb.sv \
  $(FFT_UNIT_DIR)/fft_bench.sv \
  $(FFT_UNIT_RTL)/fft_engine.sv \
  $(FFT_UNIT_RTL)/butterfly.sv \
  $(FFT_UNIT_RTL)/peak_search.sv \
  $(FFT_UNIT_RTL)/sram_256x32.sv \
  $(FFT_UNIT_RTL)/clock_gate.sv \
  tests/unit/common/clock_gate_cell.sv \
  $(FFT_UNIT_SRAM)/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: unit-fft lint-fft

# SIM_RUN is set by the tools include and runs the file list that follows it, with tb as the top
unit-fft:
	@test -n "$(SIM_RUN)" || { echo "unit-fft: SIM_RUN is not set" >&2; exit 1; }
	mkdir -p $(FFT_UNIT_OUT)
	python3 $(FFT_UNIT_DIR)/gen_vectors.py $(FFT_UNIT_OUT)/vectors
	printf '%s\n' $(abspath $(FFT_UNIT_SOURCES)) > $(FFT_UNIT_OUT)/files.f
	$(SIM_RUN) $(FFT_UNIT_OUT)/files.f +vectors=$(abspath $(FFT_UNIT_OUT))/vectors

# The clock gates are linted with the unit benches' stand-in for the kit's cell
FFT_UNIT_GATES := $(FFT_UNIT_RTL)/clock_gate.sv $(abspath tests/unit/common/clock_gate_cell.sv)

lint-fft:
	for butterflies in 1 2; do \
	  verilator --lint-only -Wall -GBUTTERFLIES=$$butterflies --top-module fft_engine $(FFT_UNIT_DIR)/lint.vlt \
	    $(FFT_UNIT_RTL)/fft_engine.sv $(FFT_UNIT_RTL)/butterfly.sv $(FFT_UNIT_GATES) || exit 1; \
	done
	for lanes in 2 4; do \
	  verilator --lint-only -Wall -GLANES=$$lanes --top-module peak_search $(FFT_UNIT_DIR)/lint.vlt \
	    $(FFT_UNIT_RTL)/peak_search.sv $(FFT_UNIT_GATES) || exit 1; \
	done
	verilator --lint-only -Wall $(FFT_UNIT_DIR)/lint.vlt --top-module sram_256x32 \
	  $(FFT_UNIT_RTL)/sram_256x32.sv $(FFT_UNIT_GATES) $(FFT_UNIT_SRAM)/sky130_sram_1kbyte_1rw1r_32x256_8.v
	verilator --lint-only -Wall $(FFT_UNIT_DIR)/lint.vlt --top-module sram_512x32 \
	  $(FFT_UNIT_RTL)/sram_512x32.sv $(FFT_UNIT_GATES) $(FFT_UNIT_SRAM)/sky130_sram_2kbyte_1rw1r_32x512_8.v
