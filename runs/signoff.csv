name,figure,value
pilchuck_sfn,cell_area_um2,1.80625e+06
pilchuck_sfn,core_area_um2,3.85274e+06
pilchuck_sfn,die_area_um2,3.93935e+06
pilchuck_sfn,hold_slack_ns,0.096563
pilchuck_sfn,period_ns,6.45
pilchuck_sfn,setup_slack_ns,0.181007
