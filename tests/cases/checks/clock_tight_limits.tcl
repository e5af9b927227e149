# Bad input for the clock report: limits no tree can meet, so every level must fail on skew.
dict set limits partition_skew 0.01
dict set limits design_skew 0.01
