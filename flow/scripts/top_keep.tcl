# Top kept registers

# Synthesis merges registers that load the same value, so the stages that carry each slice's
# controls would collapse into one register driving all eight slices. The RTL marks their
# signals keep, which holds the wires but not the registers. Turn the processes into registers
# here and mark every register that drives a kept wire, so that none of them is merged.
yosys proc
yosys setattr -set keep 1 w:* a:keep %i %ci1 c:* %i
