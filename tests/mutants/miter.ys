read_rtlil gold.il
read_rtlil gate.il
miter -equiv -flatten gold gate miter
hierarchy -top miter

# Both copies start from all registers at 0, as in sign-off's own proofs. Reset and every other input stay free.
chformal -lower
async2sync
memory_map
opt -fast -nodffe -nosdff
techmap
opt -fast -nodffe -nosdff
dffunmap
setundef -zero -init
setundef -undriven -zero
aigmap
opt_clean
stat
write_aiger -zinit -map miter.map miter.aig
