# the bench fails while every SRAM passes
s/^BENCH PASS$/BENCH FAIL mbist seed 1: 1 errors/
