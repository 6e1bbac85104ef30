import re


class LefError(Exception):
    pass


def read_sizes(paths):
    # SIZE of every MACRO and SITE, in microns, by name
    sizes = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = re.sub(r"#[^\n]*", " ", handle.read())
        name = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                name = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif words[0] == "SIZE" and name is not None:
                if len(words) < 4 or words[2] != "BY":
                    raise LefError(f"{path}: cannot read the SIZE of {name}: {line.strip()}")
                try:
                    sizes[name] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise LefError(f"{path}: cannot read the SIZE of {name}: {line.strip()}") from None
    if not sizes:
        raise LefError("no MACRO or SITE with a SIZE in " + ", ".join(paths))
    return sizes
