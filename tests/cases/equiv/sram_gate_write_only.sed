# Open the SRAM clock gate for writes alone, so that a read meets a closed gate
s/^\(    \.enable    (\)enable || clock_open)/\1enable \&\& write || clock_open)/
