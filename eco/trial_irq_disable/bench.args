+revision=0100
