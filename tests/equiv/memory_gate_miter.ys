hierarchy -top memory_gate_miter
proc
flatten
delete t:$scopeinfo
memory
opt_clean

# The clock becomes an input that is free in every step, and the clock gate's latch is kept. Each flop takes
# the value its input had one step before its clock edge, so any input may change in any step, in either
# phase of the clock.
clk2fflogic -nopeepopt
select -assert-none t:$dlatch t:$dff t:$adff t:$mem_v2

# both copies start from zeros, clock low
setundef -zero -init
design -save miter
formalff -ff2anyinit
select -assert-none t:$anyinit
design -load miter

techmap
opt -fast
dffunmap
setundef -zero -undriven
aigmap
opt_clean
