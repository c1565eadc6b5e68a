# Take the lane's cluster 7 out of the components
/^COMPONENTS/,/^END COMPONENTS/{
    /^ *- spare_7_/d
}
