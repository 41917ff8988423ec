# The 1.50 GHz grade's core clock period (ps), named here alone. Each level's
# functional constraints for the grade read this file, then the level's own.
set grade_core_period 666
