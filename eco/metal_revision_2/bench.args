+revision=0402
