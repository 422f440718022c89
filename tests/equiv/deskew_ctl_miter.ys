hierarchy -top deskew_ctl_miter
proc
flatten
delete t:$scopeinfo
memory
opt_clean

# the flops behind the read tag clock gate take its enable, so that the model has a single clock
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

# both copies start from zeros
setundef -zero -init

# no flop left without a start value
design -save miter
formalff -clk2ff -ff2anyinit
select -assert-none t:$anyinit
design -load miter

techmap
opt -fast
dffunmap

# undefined constants are 0 in both copies, as in the sign-off's prover
setundef -zero -undriven
aigmap
opt_clean
