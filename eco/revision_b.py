"""Design description and file list of revision B, naming the patched copies."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="revision A's design description")
    parser.add_argument("--source", required=True, help="folder of the patched copies")
    arguments = parser.parse_args()
    source = Path(arguments.source)

    def patched(path):
        copy = source / path
        return str(copy) if copy.exists() else path

    design = json.loads(Path(arguments.design).read_text())
    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not Path(path).exists():
            raise SystemExit(f"{path} is missing")
    (source / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (source / "files.f").write_text("".join(path + "\n" for path in design["files"]))


if __name__ == "__main__":
    main()
