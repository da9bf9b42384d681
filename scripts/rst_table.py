def rst_table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    for row in rows:
        if not row[0]:
            raise ValueError(f"table row with an empty first cell: {row}")
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"
