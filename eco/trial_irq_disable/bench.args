+revision=0200
