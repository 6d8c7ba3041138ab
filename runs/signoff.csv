name,figure,value
xbar,power_mw,110.716
