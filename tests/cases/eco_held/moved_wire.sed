# Moves the first routing point of the held net u_lms._0738_ far off, as a
# router that reroutes a neighbour would; the held-nets check must name it.
/^    - u_lms\._0738_ /,/;$/ s/+ ROUTED \(Metal[0-9]\) ( \([0-9]*\) /+ ROUTED \1 ( \2000 /
