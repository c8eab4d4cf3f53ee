# SDF text of the planted cases
import re
import sys


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def find_instance(text, instance, path, tool):
    # Find the one cell entry of an instance, and stop the case where it is missing or repeated
    marker = f"(INSTANCE {sdf_name(instance)})"
    found = text.find(marker)
    if found < 0 or text.find(marker, found + 1) >= 0:
        sys.exit(f"{tool}: {instance} is not in {path} exactly once")
    return marker, found
