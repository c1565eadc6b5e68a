# Cut the closing bracket off one wire of net _00001_
/^    - _00001_ /,/;$/s/^\(      NEW M5 ( 9660 77484 ) ( \* 80268\) )$/\1/
