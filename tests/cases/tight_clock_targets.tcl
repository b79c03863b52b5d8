# deliberately tight trunk targets, which no tree of this size meets: the
# clock measurement must fail on them
dict set targets insertion_ns 1.5
dict set targets spread_ns 0.02
