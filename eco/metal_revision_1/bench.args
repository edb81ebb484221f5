+revision=0101
