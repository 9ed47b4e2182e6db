overflow: ID: register 000 reads 54525301, want 54525302
overflow: event 11 (seeds_65536/0): trailer 8000000bffff0000, want a000000bffff0000
