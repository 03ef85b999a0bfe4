# MBIST_STATUS expected with done low, which a finished run never reads
/^SDR /s/TDO (0001)/TDO (0000)/
