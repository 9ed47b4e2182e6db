overflow: event 11 (seeds_65536/0): trailer 8000000bffff0000, want a000000bffff0000
