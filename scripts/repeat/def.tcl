# Writes a stage's database as DEF, for scripts/repeat/digests.py: DIGEST_DB in, DIGEST_DEF out.
# DEF holds the netlist, the placement, the clock tree and the routing, and no date.
read_db $::env(DIGEST_DB)
write_def $::env(DIGEST_DEF)
