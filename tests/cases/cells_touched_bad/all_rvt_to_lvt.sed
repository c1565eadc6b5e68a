# Swap every placed RVT cell to LVT, far past 5% of the cells
/^COMPONENTS/,/^END COMPONENTS/s/\(_ASAP7_75t\)_R /\1_L /
