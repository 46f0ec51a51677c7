# Hierarchical synthesis keeps the module names that the per-unit cell counts need.
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 6944

# The sine/cosine tables (512 x 11) and the twiddle tables are ROMs that map to logic, and the
# report queue (16 x 65) maps to flops; none is an SRAM.
export SYNTH_MEMORY_MAX_BITS = 8192
