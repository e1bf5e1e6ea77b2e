# Continuous integration targets
