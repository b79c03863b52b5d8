# the tree builder spends skew on slack unless it is bounded
set tree_options {-max_skew 0.25}

proc balance_trees {} {
  repair_clock_tree -no_timing -max_skew 0.2 -rounds 8 -more_rounds
}
