FAIL 65,536 seeds set the truncated bit
FAIL seeds_65536 trailers
