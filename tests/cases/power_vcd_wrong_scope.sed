# The activity of a bench whose instance of the design is not named dut
1,/^\$enddefinitions/s/^\$scope module dut \$end$/$scope module u_rhea_ess $end/
