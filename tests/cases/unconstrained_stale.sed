# A func reason that matches no endpoint is added.
$a func from u_store.l3_group[*]* The level-3 groups are clocked in func, so nothing matches this line.
