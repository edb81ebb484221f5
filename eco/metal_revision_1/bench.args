+revision=0301
