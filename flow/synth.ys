hierarchy -check -top nd_top
synth_ecp5 -nowidelut -top nd_top
stat
