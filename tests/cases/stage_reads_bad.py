import os
import subprocess


def lookup(key, default=None):
    return os.environ.get(key, default)


# a setting named by a variable, directly and through a helper
name = "PLACE_DENSITY"
density = float(os.environ[name])
margin = float(lookup("CORE_MARGIN", "2.16"))
layer = lookup(name)

# the whole environment, handed to a child
subprocess.run(["true"], env=dict(os.environ))
