ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/recip
MUTANTS ?= $(ROOT)/tests/cases/mutants
JOBS ?= 4
RTL := $(ROOT)/rtl

SOURCES := $(RTL)/oei_pkg.sv $(RTL)/oei_fma.sv $(RTL)/oei_seed_rom.sv $(RTL)/oei_fp_misc.sv \
           $(MUTANTS)/oei_seed_rom_mutant.sv $(MUTANTS)/oei_fp_misc_mutant.sv recip_harness.sv
BINARY := $(BUILD)/obj/Vrecip_harness

.PHONY: check quick clean

# EVERY BIT PATTERN OF P
check: $(BINARY)
	./run.sh $(BINARY) $(BUILD) $(JOBS) 00000000 ffffffff

# The binade from 1 to 2 only, for a quick look
quick: $(BINARY)
	./run.sh $(BINARY) $(BUILD) $(JOBS) 3f800000 3fffffff

$(BINARY): $(SOURCES) recip_check.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -O3 -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial fast \
	  --top-module recip_harness -Mdir $(BUILD)/obj -CFLAGS -O2 $(SOURCES) recip_check.cpp

clean:
	rm -rf $(BUILD)
