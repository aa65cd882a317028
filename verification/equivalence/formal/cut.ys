# Prepare one copy (golden or mutated) of a design for a miter: flatten it,
# turn each clock gate into clock enables of the flops behind it, give every
# flop a start of zeros, and turn each macro cut point into ports (see
# fakeram_256x64_cut.sv).
hierarchy -check
proc
flatten
# Expose the read data before any optimization. After opt_clean the read
# data is only an alias of the net that the design reads, and the new port
# would drive nothing, which leaves that net at zero.
expose -input w:*.shared_rd
opt_clean
formalff -declockgate
setundef -zero -init
expose w:*.obligation
opt_clean
