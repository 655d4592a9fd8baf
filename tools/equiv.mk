# Equivalence of a level's last netlist with its RTL

EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL ?= 1800

# $(call equiv_check,NAME,TOP,NETLIST,RTL,LIBS,CLOCKS,STAGES,WORK,EXTRA OPTIONS)
# The scan outputs are taken off both sides and scan_en is held at 0, so the shift paths are
# left to the scan shift simulation.
equiv_check = python3 tools/equiv.py --name $(1) --top $(2) --netlist $(3) --rtl "$(4)" --libs "$(5)" \
  $(addprefix --clock ,$(6)) $(if $(strip $(7)),--stages $(strip $(7))) --work $(8) --constant scan_en=0 --remove-output scan_out \
  --include $(dir $(firstword $(4))) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) $(9)

# Partitions stay black boxes at the top, compared at their pins
equiv_blackbox = $(addprefix --blackbox ,$(1))
equiv_parameter = $(addprefix --parameter ,$(1))
equiv_invert = --invert-output $(1)
# An X that the RTL leaves (an unmatched case, an index past an array's end) may take any value
# that serves, as synthesis may give it, instead of every value
equiv_x_dont_care = --x-dont-care
