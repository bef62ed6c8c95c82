check -latchonly -assert
techmap -map +/lattice/latches_map.v

# abc9 stops on a selection that leaves out modules with distributed RAM, so it maps the whole design and the
# shards' modules are then replaced by their ABC mapping.
design -save unmapped
abc -lut 4 *g_shard*
design -stash shards
design -load unmapped
abc9 -maxlut 4 -W 300
delete *g_shard*
design -copy-from shards *g_shard*
clean
