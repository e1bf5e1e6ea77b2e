read_aiger @OUT@.aig
print_stats
strash
scorr
print_stats
pdr -T @SECONDS@
