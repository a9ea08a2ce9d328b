# the fire_ registers 0.35 ns off the mean at the slow corner, over the 0.3 ns bound
$1 == "slow" && $2 == "fire_" { $NF = "0.350" }
{ print }
