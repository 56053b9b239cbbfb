# 1.2 GHz grade trial settings

# The trial keeps every setting of release 1.0, its outline of 456 rows by 2,993 sites
# included, so that its failing paths show what the faster clock alone does
