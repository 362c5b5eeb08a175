// =============================================================================
// checker.hpp    Expected event records against the records hosts receive
// =============================================================================

#pragma once

#include "frontends.hpp"

#include "hubmodel/hubmodel.hpp"

#include <array>
#include <cstdint>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

namespace tb {

struct CheckResult {
    std::string name;
    bool pass = true;
    std::string detail;
};

// Named group of checks, failed by its first error
class Check {
public:
    explicit Check(std::string name = "") : name_(std::move(name)) {}
    void error(const std::string& text);
    void note(const std::string& text) { notes_.push_back(text); }
    unsigned errors() const { return errors_; }
    CheckResult result(const std::string& summary) const;
    const std::string& name() const { return name_; }

private:
    std::string name_;
    unsigned errors_ = 0;
    std::vector<std::string> first_;
    std::vector<std::string> notes_;
};

class Checker {
public:
    Checker(size_t mep_bytes, uint8_t source);

    // Expectations from the front ends
    void fragment(const SentFragment& sent);
    void calibration(uint64_t event_id) { builder_.mark_calibration(event_id); }
    void crossing(uint64_t event_id, int64_t now);
    void sent(unsigned link, uint64_t event_id);
    void tolerate(uint64_t from, uint64_t to) { tolerated_.push_back({from, to}); }
    void flag_truncation(bool expected) { truncation_flagged_ = expected; }

    // A timing loss takes every link out until it realigns at its first comma
    // after the link reset. Until then its fragments can be lost, but only in
    // records that flag it missing, and an event whose fragments were all on
    // such links can have no record.
    void timing_lost(uint64_t from);
    void realigned(unsigned link, uint64_t bound);

    // Deliberate faults of the bad cases: the next record expected with its
    // source bit inverted, or an event that is never sent
    void falsify(const std::string& kind);

    // MEPs seen on the wire, lost when they never reached the host
    void mep(unsigned host, const std::vector<uint8_t>& payload, bool lost, uint16_t host_epoch, int64_t now);

    // Every expected event from this one on must reach a host within the
    // limit (in ps) after its crossing ends
    void deliver_within(uint64_t from, int64_t limit);
    void restart_sequence(unsigned host);
    uint32_t next_sequence(unsigned host) const { return next_sequence_[host]; }

    // Oldest expected event whose fragments have all left the front ends
    bool take_due(hubmodel::EventRecordInput& event);

    void finish(std::vector<CheckResult>& results);

    Check records{"records bit-exact"};
    Check lossless{"every event exactly once"};
    Check meps{"MEP headers"};
    Check frames{"Ethernet, IPv4 and UDP"};
    Check delivery{"delivery time"};

    uint64_t expected() const { return expected_total_; }
    uint64_t received() const { return received_; }
    uint64_t record_bytes() const { return record_bytes_; }
    size_t outstanding() const;
    uint64_t last_expected_id() const { return last_id_; }

private:
    struct Expected {
        hubmodel::EventRecordInput input;
        unsigned copies = 0;
        bool lost = false;
        bool taken = false;
        bool falsified = false;
        int64_t crossed = 0;
        int64_t arrived = -1;
        unsigned host = 0;
    };

    struct HostStream {
        std::unique_ptr<hubmodel::MepParser> parser;
        std::vector<uint8_t> part;
        size_t part_length = 0;
        bool part_lost = false;
    };

    struct Blind {
        bool open = false;
        uint64_t from = 0;
        bool bounded = false;
        uint64_t bound = 0;
    };

    bool tolerated(uint64_t id) const;
    bool blind(unsigned link, uint64_t id) const;
    bool flagged_missing(const Expected& e, const uint8_t* data, size_t size, uint16_t& links) const;
    void record(const uint8_t* data, size_t size, bool lost, unsigned host, int64_t now);
    void delivery_check(std::vector<CheckResult>& results);
    std::string describe(const std::vector<uint8_t>& expected, const uint8_t* data, size_t size) const;

    size_t mep_bytes_;
    uint8_t source_;
    bool truncation_flagged_ = true;
    hubmodel::IdealBuilder builder_;
    std::map<uint64_t, Expected> expected_;
    std::map<uint64_t, unsigned> unsent_;
    std::set<uint64_t> due_;
    std::vector<std::pair<uint64_t, uint64_t>> tolerated_;
    std::array<Blind, hubmodel::kLinks> blind_;
    std::map<uint64_t, uint16_t> fragment_links_;
    std::vector<std::pair<uint64_t, uint16_t>> flagged_;  // records accepted with links flagged missing
    uint64_t blind_absent_ = 0;
    std::array<HostStream, 4> hosts_;
    std::array<uint32_t, 4> next_sequence_{};  // as the last MEP on the wire shows it
    uint64_t expected_total_ = 0;
    uint64_t received_ = 0;
    uint64_t exact_ = 0;
    uint64_t lost_ = 0;
    uint64_t record_bytes_ = 0;
    uint64_t last_id_ = 0;
    uint64_t next_source_id_ = 0;
    bool falsify_next_ = false;
    bool deliver_ = false;
    uint64_t deliver_from_ = 0;
    int64_t deliver_limit_ = 0;
};

}  // namespace tb
