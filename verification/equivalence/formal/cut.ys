# Prepare one copy (golden or mutated) of a design for a miter: flatten it,
# turn each clock gate into clock enables of the flops behind it, give every
# flop a start of zeros, and turn each macro cut point into ports (see
# fakeram_256x64_cut.sv).
hierarchy -check
proc
flatten
opt_clean
formalff -declockgate
setundef -zero -init
expose -input w:*.shared_rd
expose w:*.obligation
opt_clean
