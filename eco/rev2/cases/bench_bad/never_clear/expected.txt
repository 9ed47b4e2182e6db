overflow: event 12 (seeds_65536/1): trailer a000000c01000000, want 8000000c01000000
