"""Content stamp of a flow stage: its files and its sections of the flow's config.mk."""

import argparse
import hashlib
from pathlib import Path


def config_sections(config_path):
    """Sections of config.mk by heading, a heading being a comment after a blank line."""
    sections = {}
    heading = ""
    previous_blank = True
    for line in Path(config_path).read_text().splitlines():
        if line.startswith("# ") and previous_blank:
            heading = line[2:].strip()
        sections.setdefault(heading, []).append(line)
        previous_blank = not line.strip()
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sections", required=True, help="headings, separated by commas")
    parser.add_argument("--level-config", help="a level's own config.mk (revision B's): its first section and "
                        "those of its sections that have the headings asked for")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    sections = config_sections(args.config)
    digest = hashlib.sha1()
    for heading in args.sections.split(","):
        if heading not in sections:
            parser.error(f"{args.config} has no section '{heading}'")
        digest.update("\n".join(sections[heading]).encode())
    if args.level_config:
        level_sections = config_sections(args.level_config)
        first = next(iter(level_sections))
        for heading in [first] + [heading for heading in args.sections.split(",") if heading != first]:
            if heading in level_sections:
                digest.update(f"{args.level_config}: {heading}\n".encode())
                digest.update("\n".join(level_sections[heading]).encode())
    for name in args.files:
        digest.update(name.encode())
        digest.update(Path(name).read_bytes())

    # The stamp keeps its date unless the content changed, so make rebuilds only then
    stamp = Path(args.stamp)
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
