hierarchy -check -top nd_top
synth_ecp5 -nowidelut -noflatten -top nd_top
stat
