# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 4

# SYNTHESIS
# tools/synth.tcl reads the design from SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_KEEP, SYNTH_RESET and SYNTH_OUT,
# and the RTL's defines, where there are any, from SYNTH_DEFINES.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_NETLIST = $(SYNTH_OUT)/$(SYNTH_TOP).v
SYNTH_STAGES = $(SYNTH_OUT)/stages

# LAYOUT
# One session for each stage; the stage's script is the last word.
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# EQUIVALENCE
# tools/equiv.sh TOP NETLIST FOLDER RTL..: proves the netlist equal to the RTL in functional mode. Both
# equivalence scripts read the RTL's defines from EQUIV_DEFINES, and equiv_chip.sh the SRAM masters from
# EQUIV_SRAMS.
EQUIV_RUN = tools/equiv.sh
# tools/equiv_chip.sh NETLIST FOLDER RTL..: the same for a netlist of the whole chip, from RST_N low.
EQUIV_CHIP_RUN = tools/equiv_chip.sh
# tools/equiv_mutant.sh PATCH FOLDER RTL..: proves the whole chip with the patch applied to a copy of its RTL
# equal to the chip, partition included, from RST_N low.
EQUIV_MUTANT_RUN = tools/equiv_mutant.sh

# SIMULATION
SIM_RUN = $(SIM) sim
# A file list run with the bench's top module named: $(call SIM_LIST_RUN,LIST,TOP)
SIM_LIST_RUN = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2)
# The same, dumping every signal and array of the run to a VCD: $(call SIM_LIST_VCD_RUN,LIST,TOP,VCD)
SIM_LIST_VCD_RUN = $(call SIM_LIST_RUN,$(1),$(2)) -vcd $(3) +vcd_arrays
# The same, with every register and memory starting at 0, as in a two-state simulator
SIM_LIST_ZERO_RUN = $(call SIM_LIST_RUN,$(1),$(2)) --x-initial 0
