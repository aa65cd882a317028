# Prepare one copy of a macro model for a miter: flatten it, map its memory
# to flops, and give every flop and memory word a start of zeros.
hierarchy -check
proc
flatten
memory -nomap
memory_map
opt_clean
setundef -zero -init
opt_clean
expose w:ram.memory*
