# The reason for the mbist endpoints behind the level-3 groups is taken out.
/^mbist from u_store\.l3_group/d
