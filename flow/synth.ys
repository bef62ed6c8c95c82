hierarchy -check -top nd_top
synth_ecp5 -nowidelut -noflatten -top nd_top -run begin:map_luts

# LUT MAPPING
# The shards' modules are mapped by ABC's LUT script, which needs about a tenth fewer LUTs there than abc9 and
# times as well with the shard alone. The other units keep the abc9 step of synth_ecp5.
script flow/map_luts.ys

synth_ecp5 -nowidelut -noflatten -top nd_top -run map_cells:
stat
